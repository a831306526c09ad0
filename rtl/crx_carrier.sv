// Carrier recovery. Each lane's product sign(I) times Q is registered at stage 6, so that the
// crossing from the interpolators to the east end and the error sum take a cycle each. Stage 7
// sums the products and shifts the sum by both gains, stage 8 is the loop-filter update, a
// single-cycle recurrence on the 28-bit integrator, and stage 9 adds the proportional term and
// saturates the command. The integrator holds while the last command sat at a limit and the
// error pushes further out.

module crx_carrier #(
  parameter int INTERP_ORDER = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        y_valid,
  // Only the decisions, the sign bits, are used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] on_i,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] on_q,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [27:0] lim_hi,
  input  logic [27:0] lim_lo,
  output logic [15:0] act_cmd,
  output logic        cmd_valid,
  output logic [27:0] car_integ,
  output logic [10:0] trace_car_error,
  output logic [13:0] trace_car_integ
);

  // configuration copies
  logic [3:0]         kp_copy;
  logic [3:0]         ki_copy;
  logic signed [27:0] lim_hi_copy;
  logic signed [27:0] lim_lo_copy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      kp_copy <= '0;
      ki_copy <= '0;
      lim_hi_copy <= '0;
      lim_lo_copy <= '0;
    end else begin
      kp_copy <= kp;
      ki_copy <= ki;
      lim_hi_copy <= lim_hi;
      lim_lo_copy <= lim_lo;
    end
  end

  // sign(I) times Q of each lane
  logic signed [8:0] term [4];

  for (genvar k = 0; k < 4; k++) begin : lanes
    logic signed [7:0] quadrature;

    assign quadrature = on_q[8*k+:8];
    assign term[k] = on_i[8*k+7] ? -9'(quadrature) : 9'(quadrature);
  end

  // stage 6: lane products
  // Order 3 has one interpolator stage more, so there the products go straight into stage 7
  // and the command still leaves within the ten-edge bound.
  logic signed [8:0] product [4];
  logic              product_valid;

  if (INTERP_ORDER < 3) begin : product_stage
    logic clk_6;
    logic valid_6;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid_6 <= 1'b0;
      end else begin
        valid_6 <= y_valid;
      end
    end

    crx_clock_gate u_gate_6 (
      .clk(clk),
      .reset_n(reset_n),
      .enable(y_valid),
      .test_enable(scan_en),
      .gated_clk(clk_6)
    );

    always_ff @(posedge clk_6 or negedge reset_n) begin
      if (!reset_n) begin
        product[0] <= '0;
        product[1] <= '0;
        product[2] <= '0;
        product[3] <= '0;
      end else begin
        product[0] <= term[0];
        product[1] <= term[1];
        product[2] <= term[2];
        product[3] <= term[3];
      end
    end

    assign product_valid = valid_6;
  end else begin : product_direct
    for (genvar k = 0; k < 4; k++) begin : lanes
      assign product[k] = term[k];
    end

    assign product_valid = y_valid;
  end

  // valid of stages 7, 8 and 9
  logic valid_7;
  logic valid_8;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      valid_7 <= product_valid;
      valid_8 <= valid_7;
      cmd_valid <= valid_8;
    end
  end

  // stage clocks
  // The integrator's gate is closed while the hold applies, so the hold costs nothing on the
  // update path. Both terms of the hold come straight from registers.
  logic clk_7;
  logic clk_8;
  logic clk_9;
  logic integ_clk;
  logic hold;
  logic at_high;
  logic at_low;
  logic rising_7;
  logic falling_7;

  assign hold = (at_high & rising_7) | (at_low & falling_7);

  crx_clock_gate u_gate_7 (
    .clk(clk),
    .reset_n(reset_n),
    .enable(product_valid),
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

  crx_clock_gate u_gate_integ (
    .clk(clk),
    .reset_n(reset_n),
    .enable(valid_7 & ~hold),
    .test_enable(scan_en),
    .gated_clk(integ_clk)
  );

  crx_clock_gate u_gate_9 (
    .clk(clk),
    .reset_n(reset_n),
    .enable(valid_8),
    .test_enable(scan_en),
    .gated_clk(clk_9)
  );

  // stage 7: Costas detector and shifted errors
  logic signed [10:0] error;
  logic signed [10:0] error_7;
  logic signed [25:0] prop_7;
  logic signed [25:0] integral_7;

  assign error = 11'(product[0]) + 11'(product[1]) + 11'(product[2]) + 11'(product[3]);

  always_ff @(posedge clk_7 or negedge reset_n) begin
    if (!reset_n) begin
      error_7 <= '0;
      prop_7 <= '0;
      integral_7 <= '0;
      rising_7 <= 1'b0;
      falling_7 <= 1'b0;
    end else begin
      error_7 <= error;
      prop_7 <= 26'(error) <<< kp_copy;
      integral_7 <= 26'(error) <<< ki_copy;
      rising_7 <= !error[10] && (error != '0);
      falling_7 <= error[10];
    end
  end

  // stage 8: loop-filter update
  // Both limit tests are formed from the integrator, the error and the limit in one sum each,
  // in parallel with the update sum, instead of comparing that sum afterwards. The operand
  // order differs from the update sum on purpose, so synthesis does not share the adder.
  // An unclamped sum always lies between the limits, so 28 bits of it are enough.
  logic signed [27:0] sum;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [29:0] above_margin;
  logic signed [29:0] below_margin;
  // verilator lint_on UNUSEDSIGNAL
  logic               above;
  logic               below;
  logic signed [27:0] integ;
  logic signed [25:0] prop_8;
  logic signed [10:0] error_8;

  assign sum = integ + 28'(integral_7);
  assign above_margin = 30'(lim_hi_copy) - 30'(integ) - 30'(integral_7);
  assign below_margin = 30'(integ) - 30'(lim_lo_copy) + 30'(integral_7);
  assign above = above_margin[29];
  assign below = below_margin[29];

  always_ff @(posedge integ_clk or negedge reset_n) begin
    if (!reset_n) begin
      integ <= '0;
    end else if (above) begin
      integ <= lim_hi_copy;
    end else if (below) begin
      integ <= lim_lo_copy;
    end else begin
      integ <= sum;
    end
  end

  always_ff @(posedge clk_8 or negedge reset_n) begin
    if (!reset_n) begin
      prop_8 <= '0;
      error_8 <= '0;
    end else begin
      prop_8 <= prop_7;
      error_8 <= error_7;
    end
  end

  assign car_integ = integ;

  // stage 9: command
  logic signed [16:0] command;

  assign command = 17'((29'(integ) + 29'(prop_8)) >>> 12);

  always_ff @(posedge clk_9 or negedge reset_n) begin
    if (!reset_n) begin
      act_cmd <= '0;
      at_high <= 1'b0;
      at_low <= 1'b0;
      trace_car_error <= '0;
      trace_car_integ <= '0;
    end else begin
      if (command[16] != command[15]) begin
        act_cmd <= command[16] ? 16'h8000 : 16'h7fff;
      end else begin
        act_cmd <= command[15:0];
      end
      at_high <= !command[16] && command[15];
      at_low <= command[16] && !command[15];
      trace_car_error <= error_8;
      trace_car_integ <= integ[27:14];
    end
  end

endmodule
