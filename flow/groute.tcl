# Global route, for congestion
source [file dirname [info script]]/load.tcl
set out_dir $::env(OUT_DIR)

global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# reports
set report $out_dir/timing.rpt
tee -file $report {report_tns}
tee -append -file $report {report_wns}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_checks -path_delay max -group_path_count 3 -format end}
write_db $out_dir/crx.odb

# picture
save_image -resolution 4 $out_dir/crx.png
