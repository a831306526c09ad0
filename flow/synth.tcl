# Synthesis of crx at the slow corner
yosys -import
source [file dirname [info script]]/settings.tcl

set out_dir $::env(OUT_DIR)
set order $::env(INTERP_ORDER)
set files $::env(RTL_FILES)
file mkdir $out_dir

# libraries
read_liberty -lib $slow_lib
foreach lib $sram_slow_libs {
  read_liberty -lib $lib
}

# design
set blackboxes {}
foreach master $sram_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --top crx -G INTERP_ORDER=$order {*}$blackboxes {*}$files
hierarchy -check -top crx

# The clock gates are instantiated in the RTL and must survive as they are.
setattr -set keep 1 t:sg13g2_slgcp_1

# Mark register outputs, internal ones twice, so that flattening keeps the
# register's own name for the net rather than that of a port it drives.
setattr -set crx_register 1 t:*dff* %co:+\[Q\] %a w:* %i
setattr -set crx_register_internal 1 t:*dff* %co:+\[Q\] %a w:* %i x:* %d

# generic synthesis
synth -flatten -top crx -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top crx -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops
# Name the flops before mapping too, because a flop that resets to one is
# mapped with an inverter behind it and would otherwise lose its name.
yosys rename -wire -suffix _reg {t:$_*DFF*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# logic for delay
# ABC maps with a delay target of the clk period and adds no buffers.
set clk_period_ps 7407
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
  set clk_period_ps $::env(CLK_PERIOD_PS)
}
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script [file dirname [info script]]/abc_delay.script -liberty $slow_lib {*}$dont_use_args \
  -constr $constr_file -D $clk_period_ps -showtmp

# names and ties
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_*df*
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# reports and netlist
tee -o $out_dir/check.rpt check -mapped
set stat_args [list -liberty $slow_lib]
foreach lib $sram_slow_libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/cells.rpt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/crx.v
