// Dryas-CRX top level

module crx #(
  parameter int INTERP_ORDER = 2
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  input  logic [47:0] smp_i,
  input  logic [47:0] smp_q,
  input  logic        smp_valid,

  output logic [23:0] sym_data,
  output logic        sym_valid,
  output logic [1:0]  sym_slip,
  output logic        sym_mark,
  output logic [1:0]  sym_mark_lane,
  output logic        sym_mark_inv,

  output logic [15:0] act_cmd,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  // Chains are stitched after synthesis, so scan_in has no load in the RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // resets
  logic        reset_n;
  logic        pclk_reset_n;

  // datapath
  logic [83:0] window_i;
  logic [83:0] window_q;
  logic        window_valid;
  logic [31:0] on_i;
  logic [31:0] on_q;
  logic [31:0] mid_i;
  logic        y_valid;
  logic [7:0]  y_phase;
  logic [17:0] nco_phase;
  logic [17:0] nco_phase_next;
  logic [23:0] tim_integ;
  logic [15:0] slips_repeat;
  logic [15:0] slips_drop;
  logic [1:0]  slip;
  logic [10:0] trace_ted_error;
  logic [11:0] trace_tim_integ;
  logic        cmd_valid;
  logic [27:0] car_integ;
  logic [10:0] trace_car_error;
  logic [13:0] trace_car_integ;
  logic        mark_valid;
  logic        mark_hit;
  logic [1:0]  mark_lane;
  logic        mark_inv;
  logic [63:0] tag;
  logic        tag_valid;
  logic [15:0] markers_found;
  logic [15:0] extra_hits;

  // configuration
  logic [3:0]  car_kp;
  logic [3:0]  car_ki;
  logic [27:0] car_lim_hi;
  logic [27:0] car_lim_lo;
  logic [3:0]  tim_kp;
  logic [3:0]  tim_ki;
  logic [4:0]  mark_threshold;

  // bridge to register file
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;

  // memories
  logic        snap_trigger;
  logic        snap_read;
  logic [7:0]  snap_index;
  logic [95:0] snap_data;
  logic        snap_capturing;
  logic        snap_frozen;
  logic        trace_arm;
  logic [7:0]  trace_decim;
  logic        trace_read;
  logic [7:0]  trace_index;
  logic [63:0] trace_data;
  logic        trace_armed;
  logic        trace_frozen;
  logic        tag_pop;
  logic        tag_served;
  logic [63:0] tag_data;
  logic [8:0]  tag_level;
  logic        tag_empty;
  logic        tag_full;
  logic [15:0] tag_dropped;

  // reset synchronizers
  crx_reset_sync u_rst_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(reset_n)
  );

  crx_reset_sync u_presetn_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .scan_mode(scan_mode),
    .reset_n_out(pclk_reset_n)
  );

  // datapath
  crx_sample_in u_sample_in (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .window_i(window_i),
    .window_q(window_q),
    .window_valid(window_valid)
  );

  crx_interp_bank #(
    .INTERP_ORDER(INTERP_ORDER)
  ) u_interp_bank (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .window_i(window_i),
    .window_q(window_q),
    .window_valid(window_valid),
    .nco_phase_next(nco_phase_next),
    .on_i(on_i),
    .on_q(on_q),
    .mid_i(mid_i),
    .y_valid(y_valid),
    .y_phase(y_phase)
  );

  crx_timing #(
    .INTERP_ORDER(INTERP_ORDER)
  ) u_timing (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .window_valid(window_valid),
    .y_valid(y_valid),
    .on_i(on_i),
    .mid_i(mid_i),
    .kp_t(tim_kp),
    .ki_t(tim_ki),
    .nco_phase(nco_phase),
    .nco_phase_next(nco_phase_next),
    .tim_integ(tim_integ),
    .slips_repeat(slips_repeat),
    .slips_drop(slips_drop),
    .slip(slip),
    .trace_ted_error(trace_ted_error),
    .trace_tim_integ(trace_tim_integ)
  );

  crx_carrier #(
    .INTERP_ORDER(INTERP_ORDER)
  ) u_carrier (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .y_valid(y_valid),
    .on_i(on_i),
    .on_q(on_q),
    .kp(car_kp),
    .ki(car_ki),
    .lim_hi(car_lim_hi),
    .lim_lo(car_lim_lo),
    .act_cmd(act_cmd),
    .cmd_valid(cmd_valid),
    .car_integ(car_integ),
    .trace_car_error(trace_car_error),
    .trace_car_integ(trace_car_integ)
  );

  crx_marker u_marker (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .y_valid(y_valid),
    .on_i(on_i),
    .y_phase(y_phase),
    .threshold(mark_threshold),
    .mark_valid(mark_valid),
    .mark_hit(mark_hit),
    .mark_lane(mark_lane),
    .mark_inv(mark_inv),
    .tag(tag),
    .tag_valid(tag_valid),
    .markers_found(markers_found),
    .extra_hits(extra_hits)
  );

  crx_symbols u_symbols (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .y_valid(y_valid),
    .on_i(on_i),
    .mark_valid(mark_valid),
    .mark_hit(mark_hit),
    .mark_lane(mark_lane),
    .mark_inv(mark_inv),
    .slip(slip),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_slip(sym_slip),
    .sym_mark(sym_mark),
    .sym_mark_lane(sym_mark_lane),
    .sym_mark_inv(sym_mark_inv)
  );

  // memories
  crx_snapshot u_snapshot (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .sample_i(window_i[83:36]),
    .sample_q(window_q[83:36]),
    .sample_valid(window_valid),
    .trigger(snap_trigger),
    .read(snap_read),
    .read_index(snap_index),
    .read_data(snap_data),
    .capturing(snap_capturing),
    .frozen(snap_frozen)
  );

  crx_trace u_trace (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .car_error(trace_car_error),
    .ted_error(trace_ted_error),
    .car_integ(trace_car_integ),
    .tim_integ(trace_tim_integ),
    .command(act_cmd),
    .entry_valid(cmd_valid),
    .arm(trace_arm),
    .decim(trace_decim),
    .read(trace_read),
    .read_index(trace_index),
    .read_data(trace_data),
    .armed(trace_armed),
    .frozen(trace_frozen)
  );

  crx_tag_fifo u_tag_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .tag(tag),
    .tag_valid(tag_valid),
    .pop(tag_pop),
    .served(tag_served),
    .read_data(tag_data),
    .level(tag_level),
    .empty(tag_empty),
    .full(tag_full),
    .dropped(tag_dropped)
  );

  // control
  crx_apb u_apb (
    .pclk(pclk),
    .pclk_reset_n(pclk_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_paddr(apb_paddr),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .clk_reset_n(reset_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  crx_regs u_regs (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .car_kp(car_kp),
    .car_ki(car_ki),
    .car_lim_hi(car_lim_hi),
    .car_lim_lo(car_lim_lo),
    .tim_kp(tim_kp),
    .tim_ki(tim_ki),
    .mark_threshold(mark_threshold),
    .car_integ(car_integ),
    .tim_integ(tim_integ),
    .nco_phase(nco_phase),
    .slips_repeat(slips_repeat),
    .slips_drop(slips_drop),
    .markers_found(markers_found),
    .extra_hits(extra_hits),
    .snap_trigger(snap_trigger),
    .snap_read(snap_read),
    .snap_index(snap_index),
    .snap_data(snap_data),
    .snap_capturing(snap_capturing),
    .snap_frozen(snap_frozen),
    .trace_arm(trace_arm),
    .trace_decim(trace_decim),
    .trace_read(trace_read),
    .trace_index(trace_index),
    .trace_data(trace_data),
    .trace_armed(trace_armed),
    .trace_frozen(trace_frozen),
    .tag_pop(tag_pop),
    .tag_served(tag_served),
    .tag_data(tag_data),
    .tag_level(tag_level),
    .tag_empty(tag_empty),
    .tag_full(tag_full),
    .tag_dropped(tag_dropped)
  );

  assign scan_out = '0;

endmodule
