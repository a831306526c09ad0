# Loads a stage's database with both modes at sign-off's three corners
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_db $::env(IN_DB)

# libraries
# The SRAMs have no fast view at -40 C, so their -55 C view stands in with
# the cells' fast corner.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner_libs [dict create]
dict for {corner views} $corner_views {
  lassign $views cell_view sram_view
  set libs [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib]
  foreach master $sram_masters {
    lappend libs $pdk/sg13g2_sram/lib/${master}_$sram_view.lib
  }
  foreach lib $libs {
    read_liberty $lib
  }
  dict set corner_libs $corner [lmap lib $libs { file rootname [file tail $lib] }]
}

# scenes, one for each mode and corner
# set_mode creates the mode that define_scene names.
set ::crx_modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
set ::crx_scenes {}
dict for {mode sdc} $::crx_modes {
  set_mode $mode
  dict for {corner libs} $corner_libs {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
    lappend ::crx_scenes ${mode}_$corner
  }
}

# scenes of some corners, every mode
proc crx_corner_scenes {args} {
  lmap scene $::crx_scenes { expr {[lindex [split $scene _] 1] in $args ? $scene : [continue]} }
}

# worst slack over some scenes, in ns
proc crx_worst_slack {scenes min_max} {
  tcl::mathfunc::min {*}[lmap scene $scenes { expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $min_max]} }]
}

# constraints
# Every SDC warning stops the stage, since it means a name that matches nothing.
# read_sdc -mode puts the commands into the mode of the command scene, so that
# scene is set to one of the mode's own first. Port budgets count from the mean
# clock arrival on the parasitics loaded at the time, so the SDCs are read again
# whenever the tree or the wires change.
# Sign-off's helper refuses a second input delay with a reference pin on a port,
# to avoid a timer crash when one is deleted. Its record of those ports is kept
# for each mode, because each mode holds delays of its own.
set ::crx_references [dict create]
proc crx_read_sdc {} {
  dict for {mode sdc} $::crx_modes {
    sta::set_cmd_scene [sta::find_scene [lindex [lsearch -all -inline -glob $::crx_scenes ${mode}_*] 0]]
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced [expr {[dict exists $::crx_references $mode] ? [dict get $::crx_references $mode] : {}}]
    }
    tee -quiet -variable messages [list read_sdc -mode $mode $sdc]
    if {[regexp {WARNING|ERROR} $messages]} {
      puts $messages
      error "the SDC $sdc reads with warnings"
    }
    dict set ::crx_references $mode $::clock_arrival::referenced
  }
  sta::set_cmd_scene [sta::find_scene [lindex $::crx_scenes 0]]
}
crx_read_sdc

# The platform's wire RC reaches only the scenes that exist, so it comes after them.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use [get_lib_cells -quiet $dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nominal extraction, read with the capacitance of sign-off's corners: 1.12
# times at the slow corner and 0.88 times at the fast one. Only the SPEF's
# C_UNIT line differs. Each scene reads a copy of its own, since a scene
# shares a SPEF only when it is defined with it. The SDCs follow, so that their
# clock references are measured on these wires as sign-off measures them.
set ::crx_wire_scales {slow 1.12 typ 1.0 fast 0.88}
proc crx_read_spef {spef} {
  dict for {corner scale} $::crx_wire_scales {
    set scaled [file rootname $spef]_$corner.spef
    crx_scale_spef $spef $scaled $scale
    foreach scene [crx_corner_scenes $corner] {
      read_spef -corner $scene $scaled
    }
  }
  crx_read_sdc
}

proc crx_scale_spef {spef scaled scale} {
  set file [open $spef]
  set text [read $file]
  close $file
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" corner_text]
  if {$count != 1} {
    error "$spef has no C_UNIT line of 1 PF"
  }
  set file [open $scaled w]
  puts -nonewline $file $corner_text
  close $file
}

# slack of every scene, appended to a report
proc crx_report_slack {report title} {
  set file [open $report a]
  puts $file "== $title"
  foreach name $::crx_scenes {
    set scene [sta::find_scene $name]
    lassign [split $name _] mode corner
    puts $file [format "%-5s %-4s setup wns %7.3f ns  tns %9.3f ns  hold wns %7.3f ns  tns %8.3f ns" $mode $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $file
}
