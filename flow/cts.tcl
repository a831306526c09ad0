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
# Each register after A_DOUT moves to its pin, so that the macro drives a
# short wire. Placed where the logic wanted them, some loaded the pin with
# 90 fF against its limit of 64.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set facing_down [expr {[$pin yMin] < ([$macro yMin] + [$macro yMax]) / 2}]
    set gap [expr {round(($macro_halo + 2.0) * [$block getDbUnitsPerMicron])}]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [[$load getMTerm] getName] ne "D"} continue
      set register [$load getInst]
      set y [expr {$facing_down ? [$macro yMin] - $gap - [[$register getMaster] getHeight] : [$macro yMax] + $gap}]
      $register setLocation [$pin xMin] $y
    }
  }
}

# clock tree
# Both clocks enter on the west edge. Every net of the tree, leaves included,
# drives at most eight pins because the kit's fanout limit binds clocks as
# well. A leaf cluster of eight flops within 60 um loads its buffer with about
# 40 fF, which sg13g2_buf_4 drives well inside the slew limit, and so does
# the trunk with a buffer every 100 um. Left to itself the builder derates
# the buffers' load limits a hundredfold and takes sg13g2_buf_16 everywhere,
# so root, tree and sink buffers are named. Dummy loads are left out, since
# the builder can stop on them (CTS-0118) with two corners loaded.
set clock_buffer sg13g2_buf_4
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -tree_buf $clock_buffer \
  -sink_clustering_buffer $clock_buffer \
  -buf_list [list sg13g2_buf_2 $clock_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 \
  -distance_between_buffers 100 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# long clock wires
# The builder leaves some branches of the register tree as single wires of
# 500 um and more from a tree buffer (a sink at 540 um from its driver came
# out at 219 ps of slew at the typical corner on r13). Clock wires longer
# than 250 um get repeaters of the tree's own size before the gates are
# balanced, so that the balance sees them.
set before_repeaters [dict create]
foreach inst [$block getInsts] {
  dict set before_repeaters [$inst getName] 1
}
set_dont_use [get_lib_cells {sg13g2_buf_8 sg13g2_buf_16}]
repair_clock_nets -max_wire_length 250
unset_dont_use [get_lib_cells {sg13g2_buf_8 sg13g2_buf_16}]
foreach inst [$block getInsts] {
  if {[dict exists $before_repeaters [$inst getName]]} continue
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}

# clock fanout
# The builder can hang more than eight buffers on one node of a small H-tree
# (16 on the root of u_sample_in.history_clk), which breaks the kit's fanout
# limit. Such a net's loads are split, west to east, into groups of eight,
# each behind a new buffer at the group's centroid.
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

# clock gate balance
# The builder times each clock gate's subtree from its own estimate, and on
# the first tree of this netlist the registers behind different gates came
# out from 3.30 to 4.17 ns at the slow corner, with the carrier's stage-6
# registers 0.65 ns after its stage-7 ones. Every gate whose registers arrive
# more than 60 ps before the target gets buffers in front of its clock pin,
# one for about 130 ps, and a second pass tops up what the first one missed.
# The target is the 70th percentile of the gates' means, so that a few late
# gates do not delay the whole block. The free-running registers hang on the
# tree of clk_regs, which spans the die with leaves more than 1 ns apart, and
# are balanced at its root by their latest register rather than their mean.
# By the mean they got 1.1 ns at the root on r14's first layout, which made
# the latest leaf launch u_timing.ki_copy 1.2 ns after the integrator's clock
# and fail the loop by 0.19 ns.
set balance_report $out_dir/clock_balance.rpt
file delete $balance_report
set balance_step 0.130
set balance_tolerance 0.060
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
      } elseif {[regexp {^[a-z]+_regs$} [$net getName]]} {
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
    set sum 0.0
    set latest 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set sum [expr {$sum + $arrival}]
      set latest [expr {max($latest, $arrival)}]
    }
    set gated [string match sg13g2_slgcp* [[[$root getInst] getMaster] getName]]
    dict set means $root [expr {$gated ? $sum / [llength $pins] : $latest}]
  }
  return $means
}
set ::clock_tree_built 1
crx_read_sdc
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set groups [crx_clock_groups $block]
  set means [crx_group_means $groups]
  set sorted [lsort -real [dict values $means]]
  if {$pass == 0} {
    set target [lindex $sorted [expr {int(0.7 * [llength $sorted])}]]
  }
  set file [open $balance_report a]
  puts $file [format "pass %d: %d groups, means %.3f to %.3f ns, target %.3f ns" $pass [dict size $means] \
    [lindex $sorted 0] [lindex $sorted end] $target]
  set added 0
  dict for {root mean} $means {
    set count [expr {max(1, round(($target - $mean) / $balance_step))}]
    if {$target - $mean <= $balance_tolerance} continue
    set inst [$root getInst]
    set label [string map {[ _ ] _ . _ \\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    puts $file [format "  %-60s %6.3f ns  %d buffers" [$inst getName] $mean $count]
    for {set index 0} {$index < $count} {incr index} {
      set name balance_${label}_${pass}_$index
      insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$inst getName]/[[$root getMTerm] getName]] \
        -location $location -buffer_name $name -net_name ${name}_net
      [$root getNet] setSigType CLOCK
      incr added
    }
  }
  puts $file "  buffers added: $added"
  close $file
}
estimate_parasitics -placement
set means [crx_group_means [crx_clock_groups $block]]
set sorted [lsort -real [dict values $means]]
set file [open $balance_report a]
puts $file [format "balanced: means %.3f to %.3f ns" [lindex $sorted 0] [lindex $sorted end]]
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
# Some stages still miss after the balance and the repair, by up to 0.3 ns
# on one lane's interpolator stage 5 and the carrier's stage 7, where an
# 18 x 9 multiply or a four-lane sum fills the cycle. A gate whose registers
# end such paths, and start paths with slack to spare, gets buffers in front
# of its clock pin, enough to cover the miss and 50 ps more, but never more
# than leaves its own outgoing paths 100 ps. Hold repair follows.
set skew_report $out_dir/useful_skew.rpt
file delete $skew_report
estimate_parasitics -placement
set skew_step 0.130
set file [open $skew_report w]
dict for {root pins} [crx_clock_groups $block] {
  set inst [$root getInst]
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set registers [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]
  set incoming [tcl::mathfunc::min {*}[lmap name $registers { get_property [get_pins $name/D] slack_max }]]
  if {$incoming >= 0.0} continue
  set outgoing [lindex [find_timing_paths -path_delay max -from $pins -group_path_count 1 -sort_by_slack] 0]
  set outgoing [expr {$outgoing eq "" ? 1.0 : [get_property $outgoing slack]}]
  set count [expr {min(round((0.050 - $incoming) / $skew_step), int(($outgoing - 0.100) / $skew_step))}]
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
