// Symbol timing recovery. The zero-crossing detector weighs each midpoint interpolant by the
// change of the decisions around it, and a proportional-integral filter turns the error into the
// NCO step at stage 8. The NCO phase advances by that step whenever a valid cycle enters
// stage 2, and slips by one symbol when it leaves its range. The kind of slip follows the next
// valid cycle down to stage 8, because that cycle is the first to use the moved phase.

module crx_timing #(
  parameter int INTERP_ORDER = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        window_valid,
  input  logic        y_valid,
  // Only the decisions, the sign bits, are used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] on_i,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] mid_i,
  input  logic [3:0]  kp_t,
  input  logic [3:0]  ki_t,
  output logic [17:0] nco_phase,
  output logic [17:0] nco_phase_next,
  output logic [23:0] tim_integ,
  output logic [15:0] slips_repeat,
  output logic [15:0] slips_drop,
  output logic [1:0]  slip,
  output logic [10:0] trace_ted_error,
  output logic [11:0] trace_tim_integ
);

  // gain copies
  logic [3:0] kp_copy;
  logic [3:0] ki_copy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      kp_copy <= '0;
      ki_copy <= '0;
    end else begin
      kp_copy <= kp_t;
      ki_copy <= ki_t;
    end
  end

  // valid of stages 6 and 7
  logic valid_6;
  logic valid_7;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_6 <= y_valid;
      valid_7 <= valid_6;
    end
  end

  // stage clocks
  logic clk_6;
  logic clk_7;
  logic clk_8;
  logic nco_clk;

  crx_clock_gate u_gate_6 (
    .clk(clk),
    .reset_n(reset_n),
    .enable(y_valid),
    .test_enable(scan_en),
    .gated_clk(clk_6)
  );

  crx_clock_gate u_gate_7 (
    .clk(clk),
    .reset_n(reset_n),
    .enable(valid_6),
    .test_enable(scan_en),
    .gated_clk(clk_7)
  );

  crx_clock_gate u_gate_8 (
    .clk(clk),
    .reset_n(reset_n),
    .enable(valid_7),
    .test_enable(scan_en),
    .gated_clk(clk_8)
  );

  crx_clock_gate u_gate_nco (
    .clk(clk),
    .reset_n(reset_n),
    .enable(window_valid),
    .test_enable(scan_en),
    .gated_clk(nco_clk)
  );

  // stage 6: zero-crossing detector
  // A lane adds its midpoint where the decision falls from +1 to -1, subtracts it where the
  // decision rises, and adds nothing where it stays.
  logic               last_negative;
  logic [4:0]         negative;
  logic signed [10:0] term [4];
  logic signed [10:0] ted_error;
  logic signed [10:0] ted_error_6;

  assign negative[0] = last_negative;

  for (genvar k = 0; k < 4; k++) begin : lanes
    logic signed [7:0] midpoint;

    assign negative[k+1] = on_i[8*k+7];
    assign midpoint = mid_i[8*k+:8];

    always_comb begin
      case (negative[k+1:k])
        2'b10: term[k] = 11'(midpoint);
        2'b01: term[k] = -11'(midpoint);
        default: term[k] = '0;
      endcase
    end
  end

  assign ted_error = term[0] + term[1] + term[2] + term[3];

  // Only the 11-bit error is registered here. Its sum already crosses the strip in this cycle,
  // so the gain shifts are taken in stage 7.
  always_ff @(posedge clk_6 or negedge reset_n) begin
    if (!reset_n) begin
      ted_error_6 <= '0;
      last_negative <= 1'b0;
    end else begin
      ted_error_6 <= ted_error;
      last_negative <= negative[4];
    end
  end

  // stage 7: integrator and proportional term
  logic signed [25:0] integral_step;
  logic signed [26:0] integ_sum;
  logic signed [23:0] integ;
  logic signed [25:0] prop_7;
  logic signed [10:0] ted_error_7;

  assign integral_step = 26'(ted_error_6) <<< ki_copy;
  assign integ_sum = 27'(integ) + 27'(integral_step);

  always_ff @(posedge clk_7 or negedge reset_n) begin
    if (!reset_n) begin
      integ <= '0;
      prop_7 <= '0;
      ted_error_7 <= '0;
    end else begin
      if (integ_sum[26:23] != {4{integ_sum[23]}}) begin
        integ <= integ_sum[26] ? 24'h800000 : 24'h7fffff;
      end else begin
        integ <= integ_sum[23:0];
      end
      prop_7 <= 26'(ted_error_6) <<< kp_copy;
      ted_error_7 <= ted_error_6;
    end
  end

  assign tim_integ = integ;

  // stage 8: NCO step
  // The sum stays within +-(2**23 + 2**24), so the step always fits 18 bits and needs no
  // saturation.
  logic signed [25:0] step_sum;
  logic signed [17:0] step;
  logic [10:0]        trace_error_8;
  logic [11:0]        trace_integ_8;

  assign step_sum = 26'(integ) + prop_7;

  always_ff @(posedge clk_8 or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
      trace_error_8 <= '0;
      trace_integ_8 <= '0;
    end else begin
      step <= 18'(step_sum >>> 8);
      trace_error_8 <= ted_error_7;
      trace_integ_8 <= integ[23:12];
    end
  end

  // stage 9: trace values
  // The carrier issues its command at stage 9 at every order, so below order 3 the trace
  // values wait one stage more to stay with the command of their own cycle.
  if (INTERP_ORDER < 3) begin : trace_stage
    logic clk_9;
    logic valid_8;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid_8 <= 1'b0;
      end else begin
        valid_8 <= valid_7;
      end
    end

    crx_clock_gate u_gate_9 (
      .clk(clk),
      .reset_n(reset_n),
      .enable(valid_8),
      .test_enable(scan_en),
      .gated_clk(clk_9)
    );

    always_ff @(posedge clk_9 or negedge reset_n) begin
      if (!reset_n) begin
        trace_ted_error <= '0;
        trace_tim_integ <= '0;
      end else begin
        trace_ted_error <= trace_error_8;
        trace_tim_integ <= trace_integ_8;
      end
    end
  end else begin : trace_direct
    assign trace_ted_error = trace_error_8;
    assign trace_tim_integ = trace_integ_8;
  end

  // NCO
  // The sum lies in -2**17 .. 2**18 + 2**17 - 1. A slip moves it by half the range back into
  // 0 .. 2**18 - 1, which only flips bit 17.
  logic signed [19:0] phase_sum;
  logic               slip_repeat;
  logic               slip_drop;

  assign phase_sum = 20'({2'b00, nco_phase}) + 20'(step);
  assign slip_repeat = (phase_sum[19:18] == 2'b01);
  assign slip_drop = phase_sum[19];
  assign nco_phase_next = {phase_sum[17] ^ phase_sum[18], phase_sum[16:0]};

  // slip_held is the slip that brought nco_phase to its value, bit 0 a repeat and bit 1 a drop.
  logic [1:0] slip_held;

  always_ff @(posedge nco_clk or negedge reset_n) begin
    if (!reset_n) begin
      nco_phase <= 18'h20000;
      slip_held <= '0;
    end else begin
      nco_phase <= nco_phase_next;
      slip_held <= {slip_drop, slip_repeat};
    end
  end

  // slip of each valid cycle, stages 2 to 8
  // These load on every edge and are zero in a stage without a valid cycle, so they need no
  // gate and sym_slip is zero between valid cycles.
  localparam int SLIP_STAGES = (INTERP_ORDER == 3) ? 8 : 7;

  logic [SLIP_STAGES-1:0][1:0] slip_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slip_stage <= '0;
    end else begin
      slip_stage <= {slip_stage[SLIP_STAGES-2:0], window_valid ? slip_held : 2'b00};
    end
  end

  assign slip = slip_stage[SLIP_STAGES-1];

  // slip counters
  // Each slip is registered first and counted one cycle later, so that the
  // counters stay off the phase adder's path.
  logic slip_repeat_seen;
  logic slip_drop_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slip_repeat_seen <= 1'b0;
      slip_drop_seen <= 1'b0;
      slips_repeat <= '0;
      slips_drop <= '0;
    end else begin
      slip_repeat_seen <= window_valid & slip_repeat;
      slip_drop_seen <= window_valid & slip_drop;
      slips_repeat <= slips_repeat + 16'(slip_repeat_seen);
      slips_drop <= slips_drop + 16'(slip_drop_seen);
    end
  end

endmodule
