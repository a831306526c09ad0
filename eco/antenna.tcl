# Antenna ratios of the SRAMs' inputs with the metal inside the macros
#
# check_antennas counts an SRAM input's gate area from the LEF but not the
# metal that the pin carries inside the macro (ANTENNAPARTIALMETALAREA), up
# to 41% of the limit on these macros. A layer whose net, as joined up to
# that layer, reaches no driver or diode is held to the cumulative limit
# (200), and on such a layer the ratio with the macro's own metal is the
# router's cumulative ratio plus that metal over the gate area.
#
# antenna_sram_ratios BLOCK LEFS returns, for every SRAM input on a signal
# net, a list {net pin layer ratio} of its worst layer held to 200, where
# ratio includes the macro's own metal. The figure is an estimate from the
# routed database; scripts/antenna_strict.sh measures the GDS.

# ANTENNAPARTIALMETALAREA over ANTENNAGATEAREA for each input pin of the LEFs
proc antenna_own_ratios {lefs} {
  set ratios [dict create]
  foreach lef $lefs {
    set file [open $lef]
    set macro {}
    set pin {}
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set metal 0.0
        set gate 0.0
        continue
      }
      if {$pin eq {}} continue
      regexp {ANTENNAPARTIALMETALAREA\s+([0-9.]+)} $line -> metal
      regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> gate
      if {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
        if {$gate > 0} {
          dict set ratios $macro/$pin [expr {$metal / $gate}]
        }
        set pin {}
      }
    }
    close $file
  }
  if {![dict size $ratios]} {
    error "no pin with a gate area in $lefs"
  }
  return $ratios
}

# For one net and one pin, check_antennas' report: per layer, the cumulative
# area ratio and the ratio it is held to.
proc antenna_pin_layers {net_name pin_name} {
  tee -quiet -variable text [list check_antennas -net $net_name -verbose]
  set layers {}
  set in_pin 0
  set layer {}
  set cumulative {}
  foreach line [split $text \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set in_pin [expr {$pin eq $pin_name}]
      set layer {}
      continue
    }
    if {!$in_pin} continue
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set cumulative {}
      continue
    }
    if {![string match Metal* $layer] && ![string match TopMetal* $layer]} continue
    if {$cumulative eq {} && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set cumulative $value
      continue
    }
    if {$cumulative ne {} && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
      lappend layers [list $layer $cumulative $required]
      set layer {}
    }
  }
  if {![llength $layers]} {
    error "check_antennas printed no layer of $pin_name on $net_name"
  }
  return $layers
}

proc antenna_sram_ratios {block lefs} {
  set own [antenna_own_ratios $lefs]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getIoType] ne "INPUT"} continue
      if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
      set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $own $key]} {
        error "no gate area for $key"
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set worst [list [$net getName] $pin none 0.0]
      foreach entry [antenna_pin_layers [$net getName] $pin] {
        lassign $entry layer cumulative required
        # A layer held to more than 200 has a driver or diode on its net.
        if {$required > 200.0} continue
        set ratio [expr {$cumulative + ($layer eq "Metal1" ? 0.0 : [dict get $own $key])}]
        if {$ratio > [lindex $worst 3]} {
          set worst [list [$net getName] $pin $layer $ratio]
        }
      }
      lappend rows $worst
    }
  }
  return $rows
}

# antenna_repair BLOCK OUT_DIR REPORT routes again, with every other net
# held (see held_route.tcl), each net whose SRAM input reads over
# antenna_limit, and returns the names of the nets routed again. The global
# router puts jumpers on them wherever its own ratio, without the macros'
# metal, exceeds half the limit. Up to three rounds, each from a database of the
# session's wires written to OUT_DIR. What is still over the limit after
# them is listed in REPORT, and the strict check measures the GDS.
set antenna_limit 180.0

proc antenna_note {report text} {
  set file [open $report a]
  puts $file $text
  close $file
  puts $text
}

proc antenna_over {block} {
  set over {}
  foreach row [lsort -real -decreasing -index 3 [antenna_sram_ratios $block $::sram_lefs]] {
    if {[lindex $row 3] > $::antenna_limit} {
      lappend over $row
    }
  }
  return $over
}

proc antenna_repair {block out_dir report} {
  set dbu [$block getDbUnitsPerMicron]
  set repaired {}
  for {set round 1} {$round <= 3} {incr round} {
    set over [antenna_over $block]
    if {![llength $over]} break
    set names {}
    foreach row $over {
      lassign $row net pin layer ratio
      antenna_note $report [format "antenna round %d: %-40s %-44s %.1f on %s" $round $net $pin $ratio $layer]
      if {$net ni $names} {
        lappend names $net
      }
    }
    set wires $out_dir/antenna_round$round.odb
    write_db $wires
    set state [held_route_begin $block $names [expr {50 * $dbu}] pin]
    global_route -congestion_report_file $out_dir/congestion_antenna$round.rpt -verbose
    repair_antennas -jumper_only -ratio_margin 50 -iterations 3
    set_thread_count 8
    detailed_route \
      -output_drc $out_dir/drc_antenna$round.rpt \
      -output_maze $out_dir/maze_antenna$round.log \
      -verbose 1
    set_thread_count $::threads
    held_route_end $state $wires {}
    file delete $wires
    foreach name $names {
      if {[[$block findNet $name] getWire] eq "NULL"} {
        error "antenna round $round left $name without wires"
      }
      if {$name ni $repaired} {
        lappend repaired $name
      }
    }
  }
  set over [antenna_over $block]
  foreach row $over {
    lassign $row net pin layer ratio
    antenna_note $report [format "antenna over %.0f after the repair: %-40s %-44s %.1f on %s" $::antenna_limit $net $pin $ratio $layer]
  }
  set worst [lindex [lsort -real -decreasing -index 3 [antenna_sram_ratios $block $::sram_lefs]] 0]
  antenna_note $report [format "antenna: %d nets routed again, %d SRAM inputs over %.0f, worst %.1f on %s (%s)" \
    [llength $repaired] [llength $over] $::antenna_limit [lindex $worst 3] [lindex $worst 2] [lindex $worst 1]]
  return $repaired
}
