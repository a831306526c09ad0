# Metal revision 1 on the release 1.2 finished database
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/load_corners.tcl
source [file dirname [info script]]/metal1_joins.tcl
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
# The router moves other nets' wires when it needs room, so every net that
# the ECO leaves alone is held out of the routing. Its wires turn into
# obstructions near the new routes and the net is made special for the
# run, so that the router routes around it and never touches it. Afterwards
# the obstructions go and the wires are copied back from the base database,
# which this session was read from, so layer and via numbers match.
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# region of the new routes, with 50 um around each changed net's pins
set region {}
set margin [expr {50 * $dbu}]
foreach name $changed_nets {
  set box {}
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$box eq {}} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  lappend region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc in_region {x0 y0 x1 y1} {
  foreach box $::region {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      return 1
    }
  }
  return 0
}

# The router's patches are RECT entries of the wire, offsets from the last
# point on the current path's layer (the path's data is the layer's database
# id), which the path iterator leaves out.
set layer_ids [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set layer_ids [$layer getId] $layer
}
proc wire_patches {wire} {
  set patches {}
  set x 0
  set y 0
  set layer {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1f}]
    set data [$wire getData $index]
    switch $opcode {
      0 {
        set layer [dict get $::layer_ids $data]
      }
      1 - 2 {
        set layer {}
      }
      4 {
        set x $data
      }
      5 {
        set y $data
      }
      14 {
        set offsets [list $data]
        for {set operand 1} {$operand <= 3} {incr operand} {
          lappend offsets [$wire getData [expr {$index + $operand}]]
        }
        incr index 3
        if {$layer eq {}} {
          error "a patch of [[$wire getNet] getName] follows a junction, whose layer is not read here"
        }
        lassign $offsets x0 y0 x1 y1
        lappend patches [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $patches
}

set held {}
set obstructions {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] via_x via_y
          foreach box [$via getBoxes] {
            set x0 [expr {[$box xMin] + $via_x}]
            set y0 [expr {[$box yMin] + $via_y}]
            set x1 [expr {[$box xMax] + $via_x}]
            set y1 [expr {[$box yMax] + $via_y}]
            if {[in_region $x0 $y0 $x1 $y1]} {
              lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] $x0 $y0 $x1 $y1]
            }
          }
        } elseif {[in_region [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach patch [wire_patches $wire] {
      lassign $patch layer x0 y0 x1 y1
      if {[in_region $x0 $y0 $x1 $y1]} {
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
  lappend held $net
}
note "held nets: [llength $held], obstructions: [llength $obstructions]"

# The router keeps the access points stored with held pins, which its own
# pin access then lacks (DRT-0300), so all stored ones go first.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# routing of the changed nets
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
set_thread_count 8
detailed_route \
  -output_drc $out_dir/drc.rpt \
  -output_maze $out_dir/maze.log \
  -verbose 1
set_thread_count $threads

# held wires back
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set base [odb::dbDatabase_create]
odb::read_db $base $in_db
set base_block [[$base getChip] getBlock]
foreach net $held {
  $net clearSpecial
  if {$net in $emptied} continue
  set old [$base_block findNet [$net getName]]
  if {$old ne "NULL" && [$old getWire] ne "NULL"} {
    set wire [odb::dbWire_create $net]
    $wire append [$old getWire]
  }
}
odb::dbDatabase_destroy $base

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

# database, netlist and DEF
write_db $out_dir/crx.odb
write_def $out_dir/crx.def
write_verilog $out_dir/crx.v

# extracted timing
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/crx.spef
crx_read_spef $out_dir/crx.spef
set timing $out_dir/timing.rpt
file delete $timing
crx_report_slack $timing "metal revision 1, extracted"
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
set gds_files [list $pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend gds_files $pdk/sg13g2_sram/gds/$master.gds
}
exec klayout -zz -r [file dirname [info script]]/../flow/stream.py \
  -rd def_file=$out_dir/crx.def \
  -rd lefs=[join [list $tech_lef $cell_lef {*}$sram_lefs] ,] \
  -rd gds_files=[join $gds_files ,] \
  -rd top=crx \
  -rd out=$out_dir/crx.gds >@ stdout 2>@ stderr
