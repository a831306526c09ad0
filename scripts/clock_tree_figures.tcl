# Utilization, port-register skew and clock insertion delay of a crx database after its clock tree
source [file dirname [info script]]/slow_corner.tcl
if {!$clock_tree_built} {
  puts "no clock tree: a register clock net reaches $largest_clock_net sinks"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]

# utilization
# Fill and decap cells are left out, since they only take up what is left.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set file [open $::env(SYNTH_REPORT)]
set synth_report [read $file]
close $file
if {![regexp {Chip area for module '\\crx': ([0-9.]+)} $synth_report -> synth_area]} {
  error "no chip area in $::env(SYNTH_REPORT)"
}
puts [format "core_area_um2 %.0f" $core_area]
puts [format "cell_area_um2 %.0f" $cell_area]
puts [format "macro_area_um2 %.0f" $macro_area]
puts [format "synth_area_um2 %.0f" $synth_area]
puts [format "start_utilization_pct %.2f" [expr {100.0 * $synth_area / $core_area}]]
if {[info exists ::env(FLOORPLAN_LAYOUT)] && $::env(FLOORPLAN_LAYOUT) in {compact crx_150}} {
  unset -nocomplain ::env(COMPACT_OUTLINE)
  set ::env(DERIVATIVE) $::env(FLOORPLAN_LAYOUT)
  source [file dirname [info script]]/../flow/compact/settings.tcl
  set start_target $compact_start_utilization
} else {
  set start_target 0.53
}
puts [format "start_target_pct %.2f" [expr {100.0 * $start_target}]]
puts [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

source [file dirname [info script]]/port_registers.tcl
set port_registers [port_registers $block]
set unregistered [dict get $port_registers unregistered]
dict unset port_registers unregistered

puts "ports_without_register [llength $unregistered] $unregistered"

# Arrivals are the late rising arrivals at the slow corner, with the SDC's
# derates, so they are the ones that setup timing sees.
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}
proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# port-register skew against each clock's mean
foreach clock {clk pclk} {
  set names [lsort -unique [lmap inst [dict get $port_registers $clock] { $inst getName }]]
  set arrivals [lmap name $names { arrival $name/CLK }]
  lassign [statistics $arrivals] low mean high
  set skew 0.0
  set worst {}
  foreach name $names value $arrivals {
    if {abs($value - $mean) >= $skew} {
      set skew [expr {abs($value - $mean)}]
      set worst $name
    }
  }
  puts [format "port_registers_%s %d" $clock [llength $names]]
  puts [format "port_skew_%s_ns %.3f mean %.3f min %.3f max %.3f worst %s" $clock $skew $mean $low $high $worst]
}

# insertion delay at every register and SRAM of each clock
set sinks {clk {} pclk {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst getName]/A_CLK
  } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
    set pin [$inst getName]/CLK
  } else {
    continue
  }
  set clock [get_name [lindex [get_property [get_pins $pin] clocks] 0]]
  if {$clock eq ""} {
    error "sink $pin has no clock"
  }
  dict lappend sinks $clock [arrival $pin]
}
foreach clock {clk pclk} {
  set arrivals [dict get $sinks $clock]
  if {![llength $arrivals]} {
    error "clock $clock reaches no sink"
  }
  lassign [statistics $arrivals] low mean high
  puts [format "insertion_%s_ns sinks %d min %.3f mean %.3f max %.3f" $clock [llength $arrivals] $low $mean $high]
}

# insertion at the registers as the hand-off views measure it
# The views time the clock pins ideal and without derates, and leave the
# SRAMs out. OpenSTA cannot drop the SDC's driving cell, so its delay to the
# first pin of each clock net is taken off instead, which leaves a few ps of
# slew effect in the root buffer.
unset_timing_derate
foreach clock {clk pclk} {
  set port_pins [get_pins -of_objects [get_nets $clock] -filter "direction==input"]
  set port_delay [tcl::mathfunc::min {*}[lmap pin $port_pins { get_property $pin arrival_max_rise }]]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $port_delay}]
  }
  lassign [statistics $arrivals] low mean high
  puts [format "registers_%s_ns sinks %d min %.3f mean %.3f max %.3f" $clock [llength $arrivals] $low $mean $high]
}
