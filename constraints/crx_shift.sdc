# crx scan shift mode

set shift_period 40.0

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Shift holds both at 1, so every flop takes its scan input, the clock gates
# are open and the reset synchronizers pass their pins straight through.
# Both reset pins then reach the flops directly and must be held high, or the
# chains cannot shift.
set_case_analysis 1 [get_ports {scan_mode scan_en}]
set_case_analysis 1 [get_ports {rst_n presetn}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {act_cmd[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, 10 ns on every port against the clock of the logic behind it
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set port_delay 10.0

set clk_inputs [get_ports {smp_i[*] smp_q[*] smp_valid rst_n
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {sym_data[*] sym_valid sym_slip[*] sym_mark sym_mark_lane[*] sym_mark_inv act_cmd[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $port_delay $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[7]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$pclk_outside -max $port_delay $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_outside -max $port_delay $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs

set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -max $port_delay $scan_controls
set_input_delay {*}$clk_outside -min 0.0 $scan_controls
set_input_delay {*}$pclk_outside -max $port_delay $scan_controls -add_delay
set_input_delay {*}$pclk_outside -min 0.0 $scan_controls -add_delay

# APB bridge crossings
# Shift loads every flop from its scan input, so the bridge paths between the
# two clocks carry no data here. They keep the bounds of function mode, one
# period each, with no hold check.
proc crx_leaf_pins {patterns pin} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] {
      lappend pins [get_pins [get_full_name $cell]/$pin]
    }
  }
  return $pins
}

# synchronizer first stages, request and reset reports into clk, acknowledge
# and reset reports into pclk
set request_sync [crx_leaf_pins {u_apb.u_request_sync.first_stage*_reg
  u_apb.u_bridge_reset_cross.u_dest_sync.first_stage*_reg
  u_apb.u_core_reset_cross.u_acknowledge_sync.first_stage*_reg} D]
set acknowledge_sync [crx_leaf_pins {u_apb.u_acknowledge_sync.first_stage*_reg
  u_apb.u_core_reset_cross.u_dest_sync.first_stage*_reg
  u_apb.u_bridge_reset_cross.u_acknowledge_sync.first_stage*_reg} D]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Address, direction and write data are held stable for clk while a transfer
# is open.
set request_hold [crx_leaf_pins {u_apb.access_address[*]_reg u_apb.access_write_reg u_apb.access_write_data[*]_reg} CLK]
set_max_delay $shift_period -ignore_clock_latency -from $request_hold -to [get_clocks clk]
set_false_path -hold -from $request_hold -to [get_clocks clk]

# Read data and error are held stable for pclk once the acknowledge is seen.
set response_hold [crx_leaf_pins {u_apb.read_data_hold[*]_reg u_apb.error_hold_reg} CLK]
set_max_delay $shift_period -ignore_clock_latency -from $response_hold -to [get_clocks pclk]
set_false_path -hold -from $response_hold -to [get_clocks pclk]
