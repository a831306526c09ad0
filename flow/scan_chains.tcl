# Scan chains, stitched by location after global placement
set block [ord::get_db_block]

proc crx_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set next [$driver findITerm CLK]
    if {$next eq {NULL}} {
      set next [$driver findITerm A]
    }
    if {$next eq {NULL}} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

# Sources and loads are traced through buffers and inverters, since a flop
# that resets to one comes with an inverter on each side.
proc crx_is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}
proc crx_source {net} {
  while {$net ne {NULL}} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![crx_is_repeater $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
proc crx_data_loads {net} {
  set loads {}
  if {$net eq {NULL}} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[crx_is_repeater $inst]} {
      lappend loads {*}[crx_data_loads [[$inst findITerm [expr {[$inst findITerm X] ne {NULL} ? "X" : "Y"}]] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend loads $inst
    }
  }
  return $loads
}

# flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set domain [crx_clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk pclk}} {
      error "scan flop [$inst getName] has no clock from clk or pclk"
    }
    dict set flops $inst $domain
  }
}

# Each synchronizer's first stage (fed by the other domain or by a tie) is
# followed at once by the stage it feeds, so no chain ends on it.
set follower {}
dict for {inst domain} $flops {
  set source [crx_source [[$inst findITerm D] getNet]]
  if {$source eq {}} continue
  set crossing [expr {[dict exists $flops $source] && [dict get $flops $source] ne $domain}]
  set tied [string match sg13g2_tie* [[$source getMaster] getName]]
  if {!$crossing && !$tied} continue
  foreach next [crx_data_loads [[$inst findITerm Q] getNet]] {
    if {[dict exists $flops $next] && [dict get $flops $next] eq $domain} {
      dict set follower $inst $next
    }
  }
}

# chain order
# clk flops fall into seven slabs of equal count from west to east, pclk flops
# form chain 7. Within a chain the order snakes through bands of four rows.
proc crx_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc crx_snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [crx_location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}
set band [expr {4 * 3780 * [$block getDbUnitsPerMicron] / 1000}]
set followers [dict values $follower]
set clk_flops {}
set pclk_flops {}
dict for {inst domain} $flops {
  if {$inst in $followers} continue
  lappend ${domain}_flops [list [lindex [crx_location $inst] 0] $inst]
}
set clk_flops [lmap item [lsort -integer -index 0 $clk_flops] { lindex $item 1 }]
set clk_chains 7
set chains {}
set per_chain [expr {int(ceil([llength $clk_flops] / double($clk_chains)))}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend chains [crx_snake [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $band]
}
lappend chains [crx_snake [lmap item $pclk_flops { lindex $item 1 }] $band]

# stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]
set scan_out_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_out_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set report {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set ordered {}
  foreach inst [lindex $chains $chain] {
    lappend ordered $inst
    while {[dict exists $follower $inst]} {
      set inst [dict get $follower $inst]
      lappend ordered $inst
    }
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq {NULL}} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq {NULL}} {
      set previous [odb::dbNet_create $block "[$inst getName]_q"]
      $q connect $previous
    }
  }
  # The chain's end reaches its port through an AND with scan_mode, so that the
  # port stays low in function mode. The last flop may hold SRAM read data or
  # an unreset bridge register, which would otherwise show on the pin.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne {NULL}} {
    # the RTL's tie to 0, which now drives nothing
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  set port_net [odb::dbNet_create $block "scan_out_pin_$chain"]
  [$buffer findITerm X] connect $port_net
  $scan_out connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  foreach inst [list $gate $buffer] {
    $inst setLocation [expr {12 * [$block getDbUnitsPerMicron]}] [$pin_box yMin]
    $inst setPlacementStatus PLACED
  }
  set domain [dict get $flops [lindex $ordered 0]]
  lappend report [format "chain %d  %-4s  %5d flops  first %s  last %s" $chain $domain [llength $ordered] \
    [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}
set file [open $out_dir/scan_chains.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
