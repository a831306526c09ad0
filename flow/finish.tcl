# Fill, final database and views, GDS
set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
set out_dir $::env(OUT_DIR)

# fill
# Plain fill only. The kit's decap cells break M1.b next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The router's patches live only in the database until extraction, so both
# files are written first.
write_db $out_dir/crx.odb
write_def $out_dir/crx.def
write_verilog $out_dir/crx.v

# extracted timing at sign-off's corner capacitance
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/crx.spef
crx_read_spef $out_dir/crx.spef
set report $out_dir/timing.rpt
file delete $report
crx_report_slack $report "routed, extracted"
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3}
tee -append -file $report {report_checks -path_delay min -group_path_count 3 -digits 3}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $out_dir/clock.rpt {report_clock_skew -scenes func_slow}
tee -append -file $out_dir/clock.rpt {report_clock_skew -scenes func_fast}
tee -file $out_dir/area.rpt {report_design_area}

# loop-filter update, register to register into the carrier integrator
set integrator_data [get_pins {u_carrier.integ[*]_reg/D}]
tee -file $out_dir/loop_filter.rpt [list report_checks -path_delay max -scenes func_slow \
  -from [all_registers -clock_pins] -to $integrator_data -group_path_count 3 -digits 3]

# GDS with the kit's cell and SRAM layouts
set gds_files [list $pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend gds_files $pdk/sg13g2_sram/gds/$master.gds
}
exec klayout -zz -r [file dirname [info script]]/stream.py \
  -rd def_file=$out_dir/crx.def \
  -rd lefs=[join [list $tech_lef $cell_lef {*}$sram_lefs] ,] \
  -rd gds_files=[join $gds_files ,] \
  -rd top=crx \
  -rd out=$out_dir/crx.gds >@ stdout 2>@ stderr

# picture
exec klayout -zz -r [file dirname [info script]]/picture.py \
  -rd gds=$out_dir/crx.gds \
  -rd out=$out_dir/crx.png \
  -rd width=1200 >@ stdout 2>@ stderr
