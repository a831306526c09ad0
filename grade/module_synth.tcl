# One unit synthesized alone with the flow's steps, for stage depth
yosys -import
source [file dirname [info script]]/../flow/settings.tcl

set out_dir $::env(OUT_DIR)
set top $::env(TOP)
file mkdir $out_dir

read_liberty -lib $slow_lib
read_slang -D SYNTHESIS --top $top -G INTERP_ORDER=$::env(INTERP_ORDER) {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -set keep 1 t:sg13g2_slgcp_1

synth -flatten -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

yosys rename -wire -suffix _reg {t:$_*DFF*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script [file dirname [info script]]/../flow/abc_delay.script -liberty $slow_lib {*}$dont_use_args \
  -constr $constr_file -D $::env(CLK_PERIOD_PS)

splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_*df*
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $out_dir/cells.rpt stat -liberty $slow_lib
write_verilog -noexpr -noattr -nohex -nodec $out_dir/$top.v
