# Global and detailed routing with antenna repair
set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
set out_dir $::env(OUT_DIR)
set report $out_dir/timing.rpt
file delete $report

# global route
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
crx_read_sdc
crx_report_slack $report "global route"

# repair on global-route parasitics
# Setup reads about 0.6 ns worse here than after extraction, so only hold
# and electrical misses are repaired, the latter last because the hold
# buffers drive the SRAM inputs too slowly. Only cells that the repair adds or
# resizes move, and only their nets are routed again.
repair_timing -hold -hold_margin 0.08 -verbose
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
crx_report_slack $report "global route, repaired"

# antennas
# Diodes go in on the global routes, so detailed routing takes them along in
# its first pass.
repair_antennas -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose

# detailed route
# One thread count for every run, since the router's result depends on it.
set_thread_count 8
detailed_route \
  -output_drc $out_dir/drc.rpt \
  -output_maze $out_dir/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# A diode after detailed routing costs another routing pass, so repair
# runs twice at most.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  global_connect
  detailed_route \
    -output_drc $out_dir/drc.rpt \
    -output_maze $out_dir/maze.log \
    -verbose 1
}
check_antennas -report_file $out_dir/antenna.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# reports
tee -file $out_dir/route.rpt {report_design_area}
set file [open $out_dir/route.rpt a]
puts $file "antenna nets: [check_antennas]"
close $file
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $out_dir/crx.odb
