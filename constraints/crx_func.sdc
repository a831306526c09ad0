# crx function mode

set clk_period 7.407
set pclk_period 20.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Function mode holds both at 0, and the flow times shift paths in the shift
# mode. Placement alone sets ::scan_free to leave them open, because repair
# skips a net that holds a constant, and the scan enable reaches about 3,000
# pins (160 ns of slew on the first layout placed with it held).
if {!([info exists ::scan_free] && $::scan_free)} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {act_cmd[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# samples
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$clk_outside -max 2.6 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs

# soft symbols
set symbol_outputs [get_ports {sym_data[*] sym_valid sym_slip[*] sym_mark sym_mark_lane[*] sym_mark_inv}]
set_output_delay {*}$clk_outside -max 3.0 $symbol_outputs
set_output_delay {*}$clk_outside -min 0.0 $symbol_outputs

# actuator
set_output_delay {*}$clk_outside -max 4.0 [get_ports {act_cmd[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {act_cmd[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# scan, a quarter period of the chain's clock
# Chain 7 runs in pclk, chains 0 to 6 in clk. The enables reach both domains.
set clk_scan [expr {0.25 * $clk_period}]
set pclk_scan [expr {0.25 * $pclk_period}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $clk_scan $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max $pclk_scan [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max $pclk_scan [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -max $clk_scan $scan_controls
set_input_delay {*}$clk_outside -min 0.0 $scan_controls
set_input_delay {*}$pclk_outside -max $pclk_scan $scan_controls -add_delay
set_input_delay {*}$pclk_outside -min 0.0 $scan_controls -add_delay
if {[info exists ::scan_free] && $::scan_free} {
  # Placement only, where the controls are free. Each is timed against the
  # clock of the flops it reaches, so the pairing with the other, asynchronous
  # clock is cut.
  set_false_path -from [get_clocks pclk] -through $scan_controls -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $scan_controls -to [get_clocks pclk]
}

# resets
# Both are asynchronous and released through synchronizers. Each gets a zero
# input delay in its own domain so that it counts as constrained, and a bound
# of one clk period from the pin, with no hold check.
set reset_inputs [get_ports {rst_n presetn}]
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
# No removal check on an asynchronous pin, as above.
set_false_path -hold -from $reset_inputs

# APB bridge crossings
# Every crossing is bounded to one clk period, the shorter of the two, so that
# it settles within one edge of either side, except the request's holding
# registers below. None has a hold check.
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
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Address, direction and write data are loaded in pclk at the same edge as the
# request and stay unchanged until the transfer ends. The clk half acts on them
# only at the edge after the request has passed both synchronizer stages, two
# clk periods after the first stage can sample it, so they get two periods.
# They run through the register decode into the SRAM enables and the read mux.
set request_hold [crx_leaf_pins {u_apb.access_address[*]_reg u_apb.access_write_reg u_apb.access_write_data[*]_reg} CLK]
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from $request_hold -to [get_clocks clk]
set_false_path -hold -from $request_hold -to [get_clocks clk]

# Read data and error are loaded in clk only while the acknowledge is low, so
# pclk reads them stable once it has seen the acknowledge.
set response_hold [crx_leaf_pins {u_apb.read_data_hold[*]_reg u_apb.error_hold_reg} CLK]
set_max_delay $clk_period -ignore_clock_latency -from $response_hold -to [get_clocks pclk]
set_false_path -hold -from $response_hold -to [get_clocks pclk]
