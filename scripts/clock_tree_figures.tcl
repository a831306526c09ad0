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
puts [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# The first registers on each port's paths, through any logic between. The
# APB holding registers sit behind a load multiplexer, for example.
proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![regexp {^sg13g2_(s?df|slgcp|lgcp|dl[hl])} [$master getName]]}]
}
proc registers_after {net} {
  global visited
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $visited $inst]} continue
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    } elseif {[is_logic $inst]} {
      dict set visited $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[registers_after [$output getNet]]
        }
      }
    }
  }
  return $registers
}
proc registers_before {net} {
  global visited
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $visited $inst]} continue
    dict set visited $inst 1
    if {[is_register $inst]} {
      lappend registers $inst
    } elseif {[is_logic $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend registers {*}[registers_before [$input getNet]]
        }
      }
    }
  }
  return $registers
}

# port registers by clock
# Clocks, resets and scan carry no data. A port with no register on its paths
# (apb_paddr[1:0] is not decoded) is listed and left out.
set port_registers {clk {} pclk {}}
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|pclk|rst_n|presetn|scan_)} $name]} continue
  set net [$bterm getNet]
  set visited {}
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_after $net]
  } else {
    set registers [registers_before $net]
  }
  if {![llength $registers]} {
    lappend unregistered $name
    continue
  }
  foreach inst $registers {
    set clock [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
    dict lappend port_registers $clock $inst
  }
}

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
