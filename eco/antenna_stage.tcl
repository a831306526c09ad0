# Antenna repair in metal on a finished database
#
# Routes again, in metal alone, the nets of the SRAM inputs that read over
# the antenna limit with the macros' own metal (see antenna.tcl), with every
# other net, cell, pin and supply shape kept, and writes the database,
# netlist, DEF, extraction and GDS into OUT_DIR. The base runs it on release
# 1.2's finished database (make antenna), which its digest holds; metal
# revision 1 runs it on its own joined database, inside its finish stage.
# The timing report is OUT_DIR/TIMING_REPORT (timing.rpt).
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/load_corners.tcl
source [file dirname [info script]]/held_route.tcl
source [file dirname [info script]]/antenna.tcl
source [file dirname [info script]]/outputs.tcl
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]
set report $out_dir/antenna_repair.rpt
file delete $report

set cells [llength [$block getInsts]]
set repaired [antenna_repair $block $out_dir $report]
if {[llength [$block getInsts]] != $cells} {
  error "the repair changed the number of cells"
}
check_antennas -report_file $out_dir/antenna.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
antenna_note $report "nets routed again: [llength $repaired]"
antenna_note $report "nets routed again: [join [lsort $repaired] { }]"

set timing_report [expr {[info exists ::env(TIMING_REPORT)] ? $::env(TIMING_REPORT) : "timing.rpt"}]
set timing [eco_write_outputs $out_dir "antenna repair in metal, extracted" $timing_report]
tee -append -file $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}
eco_write_gds $out_dir
