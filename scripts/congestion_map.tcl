# Global-route congestion of a placed crx database, as a table of gcells and the SRAM outlines
# The heat maps exist only in a GUI session, so this runs under openroad -gui
# with QT_QPA_PLATFORM=offscreen and ends with exit.
source [file dirname [info script]]/../flow/load.tcl
set out_dir $::env(OUT_DIR)
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
gui::dump_heatmap Routing $out_dir/routing.csv

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $out_dir/outline.txt w]
set die [$block getDieArea]
puts $file [format "die %.2f %.2f %.2f %.2f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $file [format "macro %.2f %.2f %.2f %.2f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
}
close $file
exit
