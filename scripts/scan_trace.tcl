# Writes the stitched netlist of a crx database and traces its scan chains
read_db $::env(ODB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Fill, decap and antenna cells carry no logic and have no simulation model.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $out_dir/crx.v

# Repair and hold fixing may leave buffers, delay cells or inverter pairs
# between two links, so the trace walks through them and counts inversions.
proc repeater_output {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $name]} {
    return [list [$inst findITerm X] 0]
  }
  if {[regexp {^sg13g2_inv_} $name]} {
    return [list [$inst findITerm Y] 1]
  }
  # the AND with scan_mode in front of each scan_out port
  if {[regexp {^sg13g2_and2_} $name] && [from_port [[$inst findITerm B] getNet] scan_mode]} {
    return [list [$inst findITerm X] 0]
  }
  return {}
}

# Whether a net is driven by the named port, through buffers only
proc from_port {net port} {
  while {$net ne "NULL"} {
    if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Loads of a chain link: every scan data pin and scan_out port that the net
# reaches through repeaters, each with its inversion parity
proc link_loads {net parity} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set repeater [repeater_output $inst]
    if {$repeater ne {}} {
      lassign $repeater output invert
      set next [$output getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[link_loads $next [expr {$parity ^ $invert}]]
      }
    } elseif {$pin eq "SCD"} {
      lappend loads [list flop $inst $parity]
    }
  }
  return $loads
}

# chains
set file [open $out_dir/chains.txt w]
set status 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out "scan_out\[$chain\]"
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  if {$net eq "NULL"} {
    puts "chain $chain: scan_in\[$chain\] is not connected"
    set status 1
    continue
  }
  set parity 0
  set flops {}
  set seen {}
  set end {}
  while {1} {
    set loads [link_loads $net $parity]
    if {[llength $loads] != 1} {
      puts "chain $chain: link after [llength $flops] flops reaches [llength $loads] scan loads: $loads"
      set status 1
      break
    }
    lassign [lindex $loads 0] kind target parity
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $seen $target]} {
      puts "chain $chain: loops back to [$target getName]"
      set status 1
      break
    }
    dict set seen $target 1
    lappend flops $target
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      puts "chain $chain: [$target getName] has no Q net"
      set status 1
      break
    }
  }
  if {$end ne {} && $end ne $scan_out} {
    puts "chain $chain: ends on $end instead of $scan_out"
    set status 1
  }
  puts $file [format "chain %d length %d parity %d first %s last %s" $chain [llength $flops] $parity \
    [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}] \
    [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]]
  foreach flop $flops {
    puts $file "  [$flop getName]"
  }
}
close $file
if {$status} {
  error "scan chains could not be traced in $::env(ODB)"
}
