# Clock tree and timing repair in both modes at three corners
source [file dirname [info script]]/load_corners.tcl
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]
set report $out_dir/timing.rpt
file delete $report
estimate_parasitics -placement
crx_report_slack $report "placed, ideal clocks"

# scan port buffers
# Stitching came after buffer_ports, so some scan ports meet a flop directly.
# Each of those gets a buffer of its own beside the pin.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_* $name] || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} continue
  set label [string map {[ _ ] {}} $name]
  set inst [odb::dbInst_create $block $port_buffer ${label}_buffer]
  set inner [odb::dbNet_create $block ${label}_inner]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $inner
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [[$block getCoreArea] xMin] [$pin yMin]
  $inst setPlacementStatus PLACED
}
global_connect

# SRAM read registers
# Each register or buffer after A_DOUT moves to its pin, so that the macro
# drives a short wire. Placed where the logic wanted them, some loaded the pin
# with 90 fF against its limit of 64, and a repair buffer 200 um away with
# 70 fF.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set facing_down [expr {[$pin yMin] < ([$macro yMin] + [$macro yMax]) / 2}]
    set gap [expr {round(($macro_halo + 2.0) * [$block getDbUnitsPerMicron])}]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [$load getInst] eq $inst} continue
      set register [$load getInst]
      set y [expr {$facing_down ? [$macro yMin] - $gap - [[$register getMaster] getHeight] : [$macro yMax] + $gap}]
      $register setLocation [$pin xMin] $y
    }
  }
}

# clock trunk
# The clock enters at the middle of the west edge. A trunk of sg13g2_buf_16
# carries it along the die's axis to the centre, where a binary tree of the
# same buffer splits it into eight columns of 330 um. Each column node feeds
# two taps, one for the north half of the column's registers and one for the
# south half. Every path from the pin to a column node passes the same number
# of buffers over the same length of wire, so the columns are balanced by
# construction, and no buffer stands more than 350 um from the next.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $dbu}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set free_master [[ord::get_db] findMaster sg13g2_buf_4]
set trunk_spacing 700.0
set trunk_nets {}
set trunk_buffers {}

proc crx_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_buffers $inst
  return $output
}

proc crx_trunk_edge {name input from_x from_y to_x to_y} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
    set label [expr {$step == $steps ? $name : "${name}_repeater$step"}]
    set net [crx_clock_buffer $::trunk_master $label $x $y $net]
    lappend ::trunk_nets $net
  }
  return $net
}

# clock gates
# Each gate moves to the centroid of its registers, so that its own tree
# starts among them.
set gate_sizes [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex [$load getLocation] 0 }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex [$load getLocation] 1 }]] / [llength $loads]}]
  $inst setLocation $x $y
  dict set gate_sizes [$inst getName] [llength $loads]
}

# clock sinks
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# trunk and columns
set root_net [crx_clock_buffer $trunk_master clock_root [expr {$core_left + 2.0}] $trunk_y $clock_net]
set centre_x [expr {($core_left + $core_right) / 2.0}]
set nodes [list [list [crx_trunk_edge clock_centre $root_net [expr {$core_left + 2.0}] $trunk_y $centre_x $trunk_y] $centre_x]]
set half_width [expr {($core_right - $core_left) / 2.0}]
for {set level 1} {$level <= 3} {incr level} {
  set half_width [expr {$half_width / 2.0}]
  set next {}
  foreach node $nodes {
    lassign $node net x
    foreach side {-1 1} label {west east} {
      set child_x [expr {$x + $side * $half_width}]
      set name clock_h${level}_[expr {int($child_x)}]
      lappend next [list [crx_trunk_edge $name $net $x $trunk_y $child_x $trunk_y] $child_x]
    }
  }
  set nodes $next
}
set column_width [expr {($core_right - $core_left) / [llength $nodes]}]

# taps
# A column's registers are split at their median height, and each half gets
# a tap of sg13g2_buf_8 at its centroid, with the builder's tree below it.
# Every register sees one cell between the tap's tree and its own: a clock
# gate, or for the free-running registers one sg13g2_buf_4 that stands in
# for it and hangs where a gate of their number would. The SRAMs hang on the
# tap's tree directly, since their read path gains from an early clock.
# A clock gate's own tree is deeper the more registers it has (0.3 ns for
# eight, 0.5 ns for 32 and 0.9 ns for 96 at the slow corner), so larger
# gates hang higher up. Gates of more than 16 registers take their clock from
# a feed beside the tap, one sg13g2_buf_8 for up to eight gates, gates of
# more than 60 from the column node itself, as far as its fanout allows, and
# gates of more than 90, whose registers span more than a column, from the
# node above it.
set small_gate 16
set large_gate 60
set huge_gate 90
set tap_nets {}
set nodes [lsort -real -index 1 $nodes]
for {set column 0} {$column < [llength $nodes]} {incr column} {
  lassign [lindex $nodes $column] column_net column_x
  set leaves {}
  set gates {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set index [expr {min([llength $nodes] - 1, int(($x / $dbu - $core_left) / $column_width))}]
    if {$index != $column} continue
    set item [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set name [[$iterm getInst] getName]
    if {[dict exists $gate_sizes $name] && [dict get $gate_sizes $name] > $small_gate} {
      lappend gates [linsert $item end [dict get $gate_sizes $name]]
    } else {
      lappend leaves $item
    }
  }

  set leaves [lsort -real -index 2 $leaves]
  set middle [expr {[llength $leaves] / 2}]
  set middle_y [lindex $leaves $middle 2]
  foreach half [list [lrange $leaves 0 [expr {$middle - 1}]] [lrange $leaves $middle end]] label {south north} {
    if {[llength $half] == 0} continue
    set x [expr {[tcl::mathop::+ {*}[lmap item $half { lindex $item 1 }]] / [llength $half]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $half { lindex $item 2 }]] / [llength $half]}]
    set tap_net [crx_clock_buffer $tap_master clock_tap_${column}_$label $x $y $column_net]
    lappend tap_nets $tap_net
    set free {}
    foreach item $half {
      set load [[lindex $item 0] getInst]
      if {![[$load getMaster] isBlock] && ![dict exists $gate_sizes [$load getName]]} {
        lappend free $item
      }
    }
    if {[llength $free]} {
      set x [expr {[tcl::mathop::+ {*}[lmap item $free { lindex $item 1 }]] / [llength $free]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $free { lindex $item 2 }]] / [llength $free]}]
      set free_net [crx_clock_buffer $free_master clock_free_${column}_$label $x $y $tap_net]
      lappend tap_nets $free_net
      if {[llength $free] > $small_gate} {
        lappend gates [list [[lindex $trunk_buffers end] findITerm A] $x $y [llength $free]]
      }
    }
    foreach item $half {
      [lindex $item 0] disconnect
      if {[lsearch -exact $free $item] >= 0} {
        [lindex $item 0] connect $free_net
      } else {
        [lindex $item 0] connect $tap_net
      }
    }
  }

  set direct {}
  set fed {}
  foreach gate [lsort -integer -decreasing -index 3 $gates] {
    if {[lindex $gate 3] > $large_gate} {
      lappend direct $gate
    } else {
      lappend fed $gate
    }
  }
  while 1 {
    set feeds 0
    foreach label {south north} {
      set count [llength [lmap gate $fed { expr {(([lindex $gate 2] >= $middle_y) == ($label eq "north")) ? $gate : [continue]} }]]
      incr feeds [expr {($count + 7) / 8}]
    }
    if {2 + $feeds + [llength $direct] <= 8 || [llength $direct] == 0} break
    lappend fed [lindex $direct end]
    set direct [lrange $direct 0 end-1]
  }
  set parent_net [[[[$column_net getFirstOutput] getInst] findITerm A] getNet]
  foreach gate $direct {
    [lindex $gate 0] disconnect
    if {[lindex $gate 3] > $huge_gate && [llength [$parent_net getITerms]] < 9} {
      [lindex $gate 0] connect $parent_net
    } else {
      [lindex $gate 0] connect $column_net
    }
  }
  foreach label {south north} {
    set half [lmap gate $fed { expr {(([lindex $gate 2] >= $middle_y) == ($label eq "north")) ? $gate : [continue]} }]
    set half [lsort -real -index 1 $half]
    for {set first 0} {$first < [llength $half]} {incr first 8} {
      set group [lrange $half $first [expr {$first + 7}]]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
      set feed_net [crx_clock_buffer $tap_master clock_feed_${column}_${label}_[expr {$first / 8}] $x $y $column_net]
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $feed_net
      }
    }
  }
}
puts "clock trunk: [llength $trunk_buffers] buffers, [llength $tap_nets] taps, [llength $sinks] sinks"

# trunk wires
# The trunk from the pin to the column nodes runs at twice the width and
# spacing.
create_ndr -name clock_trunk -spacing 2* -width 2*
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# leaf trees
# Below each tap and each clock gate the builder clusters eight registers
# within 60 um on an sg13g2_buf_4, which loads it with about 40 fF. Every net
# of the tree drives at most eight pins because the kit's fanout limit binds
# clocks as well. Left to itself the builder derates the buffers' load limits
# a hundredfold and takes sg13g2_buf_16 everywhere, so root, tree and sink
# buffers are named. Dummy loads are left out, since the builder can stop on
# them (CTS-0118) with two corners loaded.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gate_nets [[$inst findITerm GCLK] getNet]
  }
}
set leaf_nets [lmap net [concat $tap_nets $gate_nets] { $net getName }]
lappend leaf_nets [[[$block findBTerm pclk] getNet] getName]
set clock_buffer sg13g2_buf_4
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join $leaf_nets " "] \
  -root_buf $clock_buffer \
  -tree_buf $clock_buffer \
  -sink_clustering_buffer $clock_buffer \
  -buf_list [list sg13g2_buf_2 $clock_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# clock fanout
# The builder can hang sixteen buffers on the root of a tree (eleven nets on
# the first trunk layout), which breaks the kit's fanout limit. Such a net's
# loads are split, west to east, into groups of eight, each behind a new
# buffer at the group's centroid.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" ? $iterm : [continue]}
  }]
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] 0] }]]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lmap item [lrange $loads $first [expr {$first + 7}]] { lindex $item 0 }]
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
    set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set name clock_fanout_$split
    insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    [[lindex $group 0] getNet] setSigType CLOCK
    incr split
  }
}
puts "clock fanout: $split buffers"

# clock groups
# Registers are grouped by the gate or buffer whose subtree they hang on.
proc crx_clock_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set root {}
    while {$root eq {}} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {[string match sg13g2_slgcp* [[$driver_inst getMaster] getName]]} {
        set root [$driver_inst findITerm CLK]
      } elseif {[regexp {^clock_(tap|free)_} [$driver_inst getName]]} {
        set root [$driver_inst findITerm A]
      } else {
        set net [[$driver_inst findITerm A] getNet]
      }
    }
    if {$root ne {}} {
      dict lappend groups $root [get_pins [$inst getName]/CLK]
    }
  }
  return $groups
}
proc crx_group_means {groups} {
  set means [dict create]
  dict for {root pins} $groups {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    dict set means $root [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  return $means
}
set ::clock_tree_built 1
estimate_parasitics -placement
crx_read_sdc
set balance_report $out_dir/clock_groups.rpt
set file [open $balance_report w]
dict for {root figures} [crx_group_means [crx_clock_groups $block]] {
  puts $file [format "%-60s mean %6.3f min %6.3f max %6.3f ns  %4d registers" [[$root getInst] getName] {*}$figures]
}
close $file
detailed_placement

# Port budgets count from the mean register arrival, which only exists now.
set ::clock_tree_built 1
estimate_parasitics -placement
crx_read_sdc
crx_report_slack $report "tree built, before repair"

# timing repair
# Setup repair gives each endpoint 100 tries at most. Unbounded, it ran ten
# minutes for 30 ps, since what is left is logic depth. Routed and extracted
# wires at sign-off read about 0.45 ns worse than these estimates, and the
# hold margin of 30 ps was used up the same way, so both repairs keep margin.
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -verbose -repair_tns 100 -max_iterations 100

# useful skew
# Some stages keep little slack after the repair, on the interpolators'
# stage 5 and the loops' stage 7, where an 18 x 9 multiply or a four-lane sum
# fills the cycle, and the carrier's stage 7 read 0.16 ns worse on the routed
# wires of the first release 1.2 layout than here. A gate whose registers end
# paths with less than 0.2 ns, and start paths with slack to spare, gets
# buffers in front of its clock pin, enough to bring them to 0.2 ns, but
# never more than leaves its own outgoing paths 100 ps. Hold repair follows.
set skew_report $out_dir/useful_skew.rpt
file delete $skew_report
estimate_parasitics -placement
set skew_step 0.130
set skew_target 0.2
set file [open $skew_report w]
dict for {root pins} [crx_clock_groups $block] {
  set inst [$root getInst]
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set registers [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]
  set incoming [tcl::mathfunc::min {*}[lmap name $registers { get_property [get_pins $name/D] slack_max }]]
  if {$incoming >= $skew_target} continue
  set outgoing [lindex [find_timing_paths -path_delay max -from $pins -group_path_count 1 -sort_by_slack] 0]
  set outgoing [expr {$outgoing eq "" ? 1.0 : [get_property $outgoing slack]}]
  set count [expr {min(round(($skew_target - $incoming) / $skew_step), int(($outgoing - 0.100) / $skew_step))}]
  puts $file [format "%-60s in %7.3f ns  out %7.3f ns  %d buffers" [$inst getName] $incoming $outgoing [expr {max($count, 0)}]]
  set label [string map {[ _ ] _ . _ \\ {}} [$inst getName]]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set name skew_${label}_$index
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$inst getName]/CLK] \
      -location $location -buffer_name $name -net_name ${name}_net
    [$root getNet] setSigType CLOCK
  }
}
close $file
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.08 -verbose
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
crx_report_slack $report "tree built, repaired"

# reports
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3}
tee -append -file $report {report_checks -path_delay min -group_path_count 3 -digits 3}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set clock_report $out_dir/clock.rpt
tee -file $clock_report {report_clock_skew -scenes func_slow}
tee -append -file $clock_report {report_clock_skew -scenes func_fast}
tee -append -file $clock_report {report_clock_min_period}

# SRAM read paths with both clock arrivals
foreach scene {func_slow func_fast} {
  tee -append -file $clock_report [list report_checks -through [get_pins -quiet */A_DOUT*] -path_delay max \
    -scenes $scene -group_path_count 4 -endpoint_path_count 1 -format full_clock_expanded -digits 3]
}
tee -file $out_dir/area.rpt {report_design_area}

write_db $out_dir/crx.odb
