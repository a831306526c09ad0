# Timing ECO on the routed database
set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/eco_procs.tcl
set out_dir $::env(OUT_DIR)
set in_db $::env(IN_DB)
set block [ord::get_db_block]
set report $out_dir/eco.rpt
file delete $report

# extracted parasitics of the routed wires
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/routed.spef
eco_read_corner_spefs $out_dir/routed.spef
eco_report_slack $report "routed, extracted"

# Sign-off holds clock pins to 150 ps at the typical corner.
set clock_slew_target 0.140
set typical [eco_typical $in_db $out_dir/routed.spef $clock_slew_target $out_dir/clock_slew_routed.txt]
eco_report_typical $report $typical $clock_slew_target
set before [eco_snapshot $block]

# electrical limits
# Sign-off checks slew, capacitance and fanout against the Liberty limits of
# every corner on its own extraction. A wire that is rerouted can come out a
# little longer, so every driver above 85% of a limit on the extracted wires
# is repaired first, and whatever is over a limit after routing stops the
# stage.
set electrical_margin 15
eco_electrical $report "routed, extracted" $in_db $out_dir/routed.spef
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose

global_route -congestion_report_file $out_dir/congestion.rpt
global_route -start_incremental

# clock pin slew
# A slow sink's driver is first upsized to the largest clock buffer. Where it
# is that already, or a clock gate, the net is split by a new one halfway to
# the slow sinks, which then hang on it alone. The largest is sg13g2_buf_8,
# since a leaf net of eight pins never needs more, and sg13g2_buf_16 only
# adds clock power.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set slow_sinks [dict create]
foreach item [lsearch -all -inline -index 0 $typical pin] {
  set pin [get_pins [lindex $item 1]]
  dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
}
# A sink more than 100 um from its driver is slow from its wire, not from
# the driver's strength, so its net is split whatever the driver's size.
set split 0
set far [expr {100 * [$block getDbUnitsPerMicron]}]
dict for {net_name sinks} $slow_sinks {
  set net [get_nets $net_name]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set inst [sta::sta_to_db_inst [$driver instance]]
  set size [lsearch $clock_buffers [[$inst getMaster] getName]]
  lassign [eco_halfway $inst $sinks] half_x half_y
  lassign [$inst getLocation] driver_x driver_y
  set distance [expr {2 * (abs($half_x * [$block getDbUnitsPerMicron] - $driver_x) + abs($half_y * [$block getDbUnitsPerMicron] - $driver_y))}]
  if {$size >= 0 && $size < [llength $clock_buffers] - 1 && $distance < $far} {
    replace_cell [$inst getName] [lindex $clock_buffers end]
    continue
  }
  set name [string map {[ _ ] _ . _} $net_name]_split$split
  insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $sinks \
    -location [eco_halfway $inst $sinks] -buffer_name $name -net_name ${name}_net
  incr split
}

# port register skew
# Sign-off holds the registers at the ports to 0.5 ns of their mean clock
# arrival. The taps balance them, so this only reports the outliers.
source [file dirname [info script]]/../scripts/port_registers.tcl
set arrivals [dict create]
foreach inst [dict get [port_registers $block] clk] {
  dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set file [open $report a]
puts $file [format "port registers of clk: %d, mean arrival %.3f ns" [dict size $arrivals] $port_mean]
dict for {name arrival} $arrivals {
  if {abs($arrival - $port_mean) > 0.35} {
    puts $file [format "  %-50s %6.3f ns from the mean" $name [expr {$arrival - $port_mean}]]
  }
}
close $file

# useful skew
# A clock gate whose registers end paths with less than 0.1 ns on the routed
# wires, and start paths with slack to spare, gets buffers in front of its
# clock pin, about 130 ps each, but never so many that its own outgoing paths
# keep less than 0.15 ns. On the first release 1.2 layout the carrier's
# stage-7 registers, which end the loop's longest path, were clocked 0.23 ns
# before its stage-6 ones at the slow corner with derates, and sizing won
# back less in each of four rounds than routing again took.
set skew_target 0.1
set skew_step 0.130
set skew_gates [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes [crx_corner_scenes slow] -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $skew_target -sort_by_slack] {
  # An output port ends a path too, and has no cell.
  if {[catch {sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]} inst]} continue
  set gate [eco_clock_gate $inst]
  if {$gate ne ""} {
    dict set skew_gates [$gate getName] $gate
  }
}
set file [open $out_dir/useful_skew.rpt w]
dict for {name gate} $skew_gates {
  set registers [eco_gate_registers $gate]
  set incoming [tcl::mathfunc::min {*}[lmap register $registers { get_property [get_pins [$register getName]/D] slack_max }]]
  set clock_pins [lmap register $registers { get_pins [$register getName]/CLK }]
  set outgoing [lindex [find_timing_paths -path_delay max -from $clock_pins -group_path_count 1 -sort_by_slack] 0]
  set outgoing [expr {$outgoing eq "" ? 1.0 : [get_property $outgoing slack]}]
  set count [expr {min(round(($skew_target - $incoming) / $skew_step), int(($outgoing - 0.150) / $skew_step))}]
  puts $file [format "%-60s %3d registers  in %7.3f ns  out %7.3f ns  %d buffers" $name [llength $registers] \
    $incoming $outgoing [expr {max($count, 0)}]]
  lassign [$gate getLocation] x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  set label [string map {[ _ ] _ . _ \\ {}} $name]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/CLK] -location $location \
      -buffer_name ${label}_skew$index -net_name ${label}_skew${index}_net
    [[$gate findITerm CLK] getNet] setSigType CLOCK
  }
}
close $file

# The new clock buffers move the mean register arrival, so the port budgets
# are measured again.
crx_read_sdc

# setup, then hold, in rounds
# The wires carry sign-off's corner capacitance and the cells sign-off's
# Liberty, so this slack is sign-off's until the changed nets are routed
# again. Those come back slower than the sizing assumed (0.15 and 0.26 ns in
# the first round on r17's and r18's routed databases), since a resized or
# moved cell's nets are routed from scratch around wires that stay. The first
# round therefore aims at 0.15 ns, and each later one, judged on the last
# one's extracted wires, aims at 0.05 ns with far fewer changes. The rounds
# stop once setup is met by 10 ps after routing, or after the fourth. The
# resizer's own sizing and pin swaps go first and take most of the way in
# seconds. The cell-by-cell sizing that follows keeps hold in every scene at
# each step.
source [file dirname [info script]]/eco_route.tcl
set hold_margin 0.03
set routed_db $in_db
set round_before $before
set round 0
foreach setup_margin {0.15 0.05 0.05 0.05} {
  if {$round > 0 && [crx_worst_slack [crx_corner_scenes slow] max] >= 0.010} break
  incr round
  if {$round > 1} {
    set round_before [eco_snapshot $block]
    global_route -start_incremental
  }
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -verbose
  eco_size_up [crx_corner_scenes slow] $setup_margin $::crx_scenes $hold_margin $dont_use

  # The sizing never takes hold below its own start or the margin, so hold is
  # repaired here only where an earlier stage left a miss.
  if {[crx_worst_slack $::crx_scenes min] < 0.0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  eco_report_slack $report "round $round, repaired, before routing"

  # legalize new and resized cells only
  set locked [eco_lock_unchanged $block $round_before]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires
  # Only the nets with changed pins are routed again. The rest keep the last
  # routing's wires, read back from its database because extraction has
  # rewritten them in this session (see eco_route.tcl).
  set setup_before [crx_worst_slack [crx_corner_scenes slow] max]
  set hold_before [crx_worst_slack $::crx_scenes min]
  set touched [eco_touched_nets $block $round_before]
  set copied [eco_restore_wires $block $routed_db $touched]
  global_route -end_incremental -congestion_report_file $out_dir/congestion_eco$round.rpt

  # detailed route
  set_thread_count 8
  set route_start [clock seconds]
  detailed_route \
    -output_drc $out_dir/drc.rpt \
    -output_maze $out_dir/maze.log \
    -verbose 1

  # antennas, as in the route stage
  for {set antenna_round 0} {$antenna_round < 2 && [check_antennas]} {incr antenna_round} {
    repair_antennas -ratio_margin 10
    global_connect
    detailed_route \
      -output_drc $out_dir/drc.rpt \
      -output_maze $out_dir/maze.log \
      -verbose 1
  }
  set route_seconds [expr {[clock seconds] - $route_start}]
  set rerouted [eco_rerouted $block $copied]
  set_thread_count $threads
  check_antennas -report_file $out_dir/antenna.rpt
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  set routed_db $out_dir/round$round.odb
  write_db $routed_db

  # extracted timing after the round
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/eco.spef
  eco_read_corner_spefs $out_dir/eco.spef
  eco_report_slack $report "round $round, routed again, extracted"
  set file [open $report a]
  puts $file [format "round %d routed again: %d nets (%d with changed pins) in %d s, setup wns %+.3f ns and hold wns %+.3f ns from before routing" \
    $round $rerouted [llength $touched] $route_seconds \
    [expr {[crx_worst_slack [crx_corner_scenes slow] max] - $setup_before}] \
    [expr {[crx_worst_slack $::crx_scenes min] - $hold_before}]]
  close $file
}
file copy -force $routed_db $out_dir/crx.odb

# after the ECO
eco_report_slack $report "after ECO, extracted"
set typical [eco_typical $out_dir/crx.odb $out_dir/eco.spef $clock_slew_target $out_dir/clock_slew_eco.txt]
eco_report_typical $report $typical $clock_slew_target
eco_report_changes $report $block $before [llength [eco_touched_nets $block $before]]
set over [eco_electrical $report "after ECO, extracted" $out_dir/crx.odb $out_dir/eco.spef]
if {$over} {
  error "$over slew, capacitance or fanout limits are still broken after the ECO, see $report"
}
