# Metal revision 1 on the release 1.2 finished database
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/load_corners.tcl
source [file dirname [info script]]/metal1_joins.tcl
source [file dirname [info script]]/held_route.tcl
source [file dirname [info script]]/outputs.tcl
set out_dir $::env(OUT_DIR)
set in_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $out_dir/metal1.rpt
file delete $report

# Names in the database escape their brackets.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
  puts $text
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# base cells
# Every cell keeps its master, place and orientation, fill included.
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# base nets
dict for {name pin} $base_drivers {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "the base has no net $name"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || "[[$driver getInst] getName]/[[$driver getMTerm] getName]" ne [db_name $pin]} {
    error "net $name is not driven by $pin in the base"
  }
}

# clock taps
# A free-running register hangs below one clock_free buffer of its half
# column, and a gated one below that half column's clock_tap buffer.
proc clock_tap {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {[regexp {^clock_(tap|free)_} [$driver_inst getName]]} {
      return [$driver_inst getName]
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      set input [$driver_inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return {}
}

# root of a buffered net
proc net_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# nearest leaf of a buffered tree with room for one more load
# Liberty's fanout limit is eight.
proc nearest_leaf {inst pin root} {
  lassign [location $inst] x y
  set best {}
  set best_distance 1e9
  foreach candidate [$::block getInsts] {
    set iterm [$candidate findITerm $pin]
    if {$iterm eq "NULL" || $candidate eq $inst} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 8 || [net_root $net] ne $root} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [location [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq {}} {
    error "no $pin leaf with room near [$inst getName]"
  }
  return $best
}

# flag flops
# Each takes a chain link between two free-running flops under its own
# clock tap, so that shift hold on the new links holds without new cells.
# Its scan enable and reset join the nearest leaves of scan_en and of the
# clk reset that the register file's flops use.
set reset_root [net_root [[[$block findInst [db_name {u_regs.memory_wait[1]_reg}]] findITerm RESET_B] getNet]]
set scan_root [net_root [[$block findBTerm scan_en] getNet]]
foreach {flop previous next} $flag_flops {
  set flop_inst [$block findInst $flop]
  set tap [clock_tap $flop_inst]
  foreach link [list $previous $next] {
    set link_inst [$block findInst [db_name $link]]
    if {[clock_tap $link_inst] ne $tap} {
      error "$link hangs below [clock_tap $link_inst], and $flop below $tap"
    }
  }
  if {[[[$block findInst [db_name $next]] findITerm SCD] getNet] ne [[[$block findInst [db_name $previous]] findITerm Q] getNet]} {
    error "$previous does not feed $next on a scan chain"
  }
  lappend joins $flop RESET_B [string map {\\ {}} [[nearest_leaf $flop_inst RESET_B $reset_root] getName]]
  lappend joins $flop SCE [string map {\\ {}} [[nearest_leaf $flop_inst SCE $scan_root] getName]]
  note [format "flag flop %s at %.2f %.2f below %s, between %s and %s" $flop {*}[location $flop_inst] $tap $previous $next]
}

# joins
set changed [dict create]
foreach {inst_name pin net_name} $joins {
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  # A used spare is no longer dont_touch, nor are the tie nets it leaves.
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $net_name]]
    $net setSigType SIGNAL
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set changed [$net getName] 1
  note [format "join %-28s %-7s %-30s (was %s)" $inst_name $pin $net_name [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}

# A tie net that lost its last load keeps its tie cell but loses its wires.
# Left with no connection at all, the tie cell would read as a removed cell
# in the netlist.
set emptied {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
    dict unset changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend emptied $net
    note "net $name has no load left, its wires are removed"
  }
}
set changed_nets [lsort [dict keys $changed]]
note "changed nets: [llength $changed_nets]"

# cells unchanged
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    error "cell $name is new"
  }
  if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  error "cells were removed"
}

# wires
# Every net that the ECO leaves alone keeps the base's wires (see
# held_route.tcl), and the changed nets are routed again around them.
set state [held_route_begin $block $changed_nets [expr {50 * $dbu}]]
note "held nets: [llength [dict get $state held]], obstructions: [llength [dict get $state obstructions]]"

# routing of the changed nets
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
set_thread_count 8
detailed_route \
  -output_drc $out_dir/drc.rpt \
  -output_maze $out_dir/maze.log \
  -verbose 1
set_thread_count $threads

# held wires back from the base database, which this session was read from
held_route_end $state $in_db $emptied

# checks
check_antennas -report_file $out_dir/antenna.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set unrouted {}
foreach name $changed_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "changed nets without wires: $unrouted"
}
note "nets routed again: [llength $changed_nets]"
note "nets routed again: [join $changed_nets { }]"

# database, netlist, DEF and extracted timing
set timing [eco_write_outputs $out_dir "metal revision 1, extracted"]
foreach {inst_name pin net_name} $joins {
  if {[string match spare_* $inst_name] || $pin ni {D SCD}} continue
  tee -append -file $timing [list report_checks -path_delay max -to [get_pins $inst_name/$pin] -digits 3]
  tee -append -file $timing [list report_checks -path_delay min -to [get_pins $inst_name/$pin] -digits 3]
}
foreach {flop previous next} $flag_flops {
  tee -append -file $timing [list report_checks -path_delay max -to [get_pins $flop/D] -digits 3]
  tee -append -file $timing [list report_checks -path_delay min -to [get_pins $flop/SCD] -digits 3]
}
tee -append -file $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# GDS with the kit's cell and SRAM layouts
eco_write_gds $out_dir
