# Loads a stage's database with the slow and fast corners
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_db $::env(IN_DB)

# corners
# The SRAMs have no fast view at -40 C, so their -55 C view stands in with
# the cells' fast corner.
set fast_lib $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_fast_libs [lmap master $sram_masters { string cat $pdk/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]
define_corners slow fast
read_liberty -corner slow $slow_lib
foreach lib $sram_slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $fast_lib
foreach lib $sram_fast_libs {
  read_liberty -corner fast $lib
}

# constraints
# Every SDC warning stops the stage, since it means a name that matches nothing.
proc crx_read_sdc {} {
  set ::scan_free 1
  tee -quiet -variable messages [list read_sdc $::env(SDC)]
  if {[regexp {WARNING|ERROR} $messages]} {
    puts $messages
    error "the SDC $::env(SDC) reads with warnings"
  }
}
crx_read_sdc

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use [get_lib_cells -quiet $dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# slack at both corners, appended to a report
proc crx_report_slack {report title} {
  set file [open $report a]
  puts $file "== $title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $file [format "%-5s setup wns %7.3f ns  tns %9.3f ns  hold wns %7.3f ns  tns %8.3f ns" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $file
}
