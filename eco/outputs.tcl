# Outputs of a script on a finished database: database, DEF, netlist,
# extracted timing and GDS, as the finish stage writes them

set ::eco_flow_dir [file normalize [file dirname [info script]]/../flow]

# eco_write_outputs OUT_DIR TITLE [REPORT] writes crx.odb, crx.def, crx.v
# and crx.spef into OUT_DIR and starts OUT_DIR/REPORT (timing.rpt) with the
# slack of every mode and corner on that extraction, under TITLE. It returns
# the report's path.
proc eco_write_outputs {out_dir title {report timing.rpt}} {
  write_db $out_dir/crx.odb
  write_def $out_dir/crx.def
  write_verilog $out_dir/crx.v
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/crx.spef
  crx_read_spef $out_dir/crx.spef
  set timing $out_dir/$report
  file delete $timing
  crx_report_slack $timing $title
  return $timing
}

# eco_write_gds OUT_DIR streams OUT_DIR/crx.def with the kit's cell and
# SRAM layouts into OUT_DIR/crx.gds.
proc eco_write_gds {out_dir} {
  set gds_files [list $::pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
  foreach master $::sram_masters {
    lappend gds_files $::pdk/sg13g2_sram/gds/$master.gds
  }
  exec klayout -zz -r $::eco_flow_dir/stream.py \
    -rd def_file=$out_dir/crx.def \
    -rd lefs=[join [list $::tech_lef $::cell_lef {*}$::sram_lefs] ,] \
    -rd gds_files=[join $gds_files ,] \
    -rd top=crx \
    -rd out=$out_dir/crx.gds >@ stdout 2>@ stderr
}
