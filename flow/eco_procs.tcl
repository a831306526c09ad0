# Queries and bookkeeping for the ECO stage
set ::eco_flow [file dirname [info script]]

# The report and the extraction use the procedures of every stage.
interp alias {} eco_report_slack {} crx_report_slack
interp alias {} eco_read_corner_spefs {} crx_read_spef

# Slew, capacitance and fanout misses at each corner, appended to a report,
# and their count returned. Each corner runs in a session of its own, read
# from the database on disk, because the fanout check crashed on nets that
# this session had just split.
proc eco_electrical {report title database spef} {
  set file [open $report a]
  puts $file "== $title"
  close $file
  set count 0
  dict for {corner scale} $::crx_wire_scales {
    set scaled [file rootname $spef]_electrical_$corner.spef
    crx_scale_spef $spef $scaled $scale
    set list [file rootname $spef]_electrical_$corner.txt
    set ::env(IN_DB) $database
    set ::env(SPEF) $scaled
    set ::env(CORNER) $corner
    set ::env(ELECTRICAL_REPORT) $list
    exec openroad -no_init -exit $::eco_flow/electrical.tcl >@ stdout 2>@ stderr
    set file [open $list]
    set text [read $file]
    close $file
    if {![regexp {electrical misses: slew ([0-9]+), capacitance ([0-9]+), fanout ([0-9]+)} $text -> slew capacitance fanout]} {
      error "no electrical figures in $list"
    }
    incr count [expr {$slew + $capacitance + $fanout}]
    set file [open $report a]
    puts -nonewline $file $text
    close $file
  }
  return $count
}

# Clock pins over the slew target at the typical corner, written to a list
# and returned as {pin name slew} items. The session's typical scenes hold
# the database and SPEF that are named, which the list records.
proc eco_typical {database spef target list} {
  set scenes [lmap name [crx_corner_scenes typ] { sta::find_scene $name }]
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scenes max 0 6], [$vertex slew_scenes_string fall $scenes max 0 6])}]
    if {$slew > $target} {
      lappend pins [list pin [get_full_name $pin] $slew]
    }
  }
  set file [open $list w]
  puts $file [list database $database spef $spef]
  foreach item $pins {
    puts $file $item
  }
  close $file
  return $pins
}

proc eco_report_typical {report pins target} {
  set file [open $report a]
  puts $file [format "clock pins over %.0f ps at typ: %d" [expr {1e3 * $target}] [llength $pins]]
  foreach item [lsort -real -decreasing -index 2 $pins] {
    puts $file [format "  %-50s %6.1f ps" [lindex $item 1] [expr {1e3 * [lindex $item 2]}]]
  }
  close $file
}

# Upsizing on the worst setup paths, one cell at a time. A size stays only
# if its endpoint gains, the worst setup slack does not drop and hold stays
# above the margin in every hold scene. The wires keep their extracted
# parasitics.
proc eco_size_up {scenes margin hold_scenes hold_margin dont_use} {
  set sized {}
  for {set round 0} {$round < 20} {incr round} {
    if {[crx_worst_slack $scenes max] >= $margin} break
    set gained 0
    # Paths go stale at the first change, so their pins are read up front.
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -scenes $scenes -group_path_count 100 \
                        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      set path [$path_end path]
      if {[llength $paths] < 100} {
        lappend paths [$path pin] [$path pins]
      }
    }
    if {![llength $paths]} break
    foreach {endpoint pins} $paths {
      foreach pin $pins {
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} continue
        set current [[$inst getMaster] getName]
        if {![regexp {^(.*)_([0-9]+)$} $current -> base drive]} continue
        set larger {}
        foreach cell [lsort -unique [lmap lib_cell [get_lib_cells -quiet */${base}_*] { get_name $lib_cell }]] {
          if {![regexp "^${base}_(\[0-9\]+)\$" $cell -> size] || $size <= $drive} continue
          set allowed 1
          foreach pattern $dont_use {
            if {[string match $pattern $cell]} {
              set allowed 0
            }
          }
          if {$allowed} {
            lappend larger $cell
          }
        }
        set best $current
        set best_slack [get_property $endpoint slack_max]
        set worst [crx_worst_slack $scenes max]
        set hold [expr {min([crx_worst_slack $hold_scenes min], $hold_margin)}]
        foreach cell $larger {
          replace_cell [$inst getName] $cell
          set slack [get_property $endpoint slack_max]
          if {$slack > $best_slack + 1e-12 && [crx_worst_slack $scenes max] >= $worst - 1e-4
              && [crx_worst_slack $hold_scenes min] >= $hold} {
            set best $cell
            set best_slack $slack
          }
        }
        replace_cell [$inst getName] $best
        if {$best ne $current} {
          lappend sized [$inst getName]
          set gained 1
        }
      }
    }
    if {!$gained} break
  }
  return $sized
}

# halfway from a driver to the centroid of some of its sinks, in um
proc eco_halfway {driver sinks} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$driver getBBox]
  set x 0.0
  set y 0.0
  foreach pin $sinks {
    set sink [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {$x + ([$sink xMin] + [$sink xMax]) / 2.0}]
    set y [expr {$y + ([$sink yMin] + [$sink yMax]) / 2.0}]
  }
  set count [llength $sinks]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + $x / $count) / 2.0 / $units}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 + $y / $count) / 2.0 / $units}]
  return [list $x $y]
}

# master, location and connections of every cell
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $cells
}

# new, resized or reconnected cells, and cells that moved
proc eco_changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] master location pins
    set now {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend now [[$iterm getMTerm] getName] [$net getName]
      }
    }
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || $now ne $pins} {
      lappend changed $inst
    }
  }
  return $changed
}

# Placed cells of the same size and place are locked for legalization, and
# returned so that they can be freed again.
proc eco_lock_unchanged {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# nets of changed and removed cells
proc eco_touched_nets {block before} {
  set names [dict create]
  foreach inst [eco_changed_cells $block $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set names [$net getName] 1
      }
    }
  }
  dict for {name cell} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach {pin net} [lindex $cell 2] {
        dict set names $net 1
      }
    }
  }

  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_report_changes {report block before touched} {
  set file [open $report a]
  set added {}
  set resized {}
  set moved {}
  foreach inst [eco_changed_cells $block $before] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend added [format "  %-50s %s" $name $master]
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      lappend resized [format "  %-50s %s -> %s" $name [lindex [dict get $before $name] 0] $master]
    } else {
      lappend moved [format "  %-50s %s" $name $master]
    }
  }
  set removed {}
  dict for {name cell} $before {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed [format "  %-50s %s" $name [lindex $cell 0]]
    }
  }
  foreach {title lines} [list added $added resized $resized "moved or reconnected" $moved removed $removed] {
    puts $file "cells $title: [llength $lines]"
    foreach line $lines {
      puts $file $line
    }
  }
  puts $file "nets with changed pins: $touched"
  close $file
}

# the clock gate that a register's clock passes last, or ""
proc eco_clock_gate {register} {
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the flops that a clock gate's tree reaches
proc eco_gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend registers $inst
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        lappend nets [[$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]] getNet]
      }
    }
  }
  return $registers
}
