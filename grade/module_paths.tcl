# Worst register-to-register path of one synthesized unit at the slow corner,
# ideal clocks and no wires, into the endpoints that match ENDPOINTS
source [file dirname [info script]]/../flow/settings.tcl

read_liberty $slow_lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)
create_clock -name clk -period [expr {$::env(CLK_PERIOD_PS) / 1000.0}] [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set endpoints [get_pins $::env(ENDPOINTS)]
if {![llength $endpoints]} {
  error "no pin matches $::env(ENDPOINTS)"
}
report_checks -path_delay max -from [all_registers -clock_pins] -to $endpoints -group_path_count 1 -digits 3
set path [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $endpoints] 0]
set cells 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output"} {
    incr cells
  }
}
puts [format "worst %s -> %s slack %.3f ns, %d cells from the launch flop's output" \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
  [get_property $path slack] [expr {$cells - 1}]]
