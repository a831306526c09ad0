// One interpolator of the bank. It takes four taps (two at order 1) and the fractional interval,
// registered at stage 2, and evaluates the Farrow polynomial with one multiply-add per stage, so
// that the value leaves stage 5 rounded half up and saturated to 8 bits. Order 3 has one stage
// more, and its last products are regrouped so that no stage holds two multiplies in series.

module crx_interp #(
  parameter int INTERP_ORDER = 2,
  localparam int TAPS = (INTERP_ORDER == 1) ? 2 : 4,
  localparam int DEPTH = (INTERP_ORDER == 3) ? 4 : 3
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [DEPTH-1:0]  stage_valid,
  input  logic [6*TAPS-1:0] taps,
  input  logic [7:0]        mu,
  output logic [7:0]        y
);

  // stage clocks
  logic [DEPTH-1:0] stage_clk;

  for (genvar s = 0; s < DEPTH; s++) begin : gates
    crx_clock_gate u_gate (
      .clk(clk),
      .reset_n(reset_n),
      .enable(stage_valid[s]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  if (INTERP_ORDER == 1) begin : linear
    logic signed [5:0]  x0;
    logic signed [5:0]  x1;
    logic signed [6:0]  slope;
    logic signed [5:0]  base_3;
    logic signed [8:0]  mu_3;
    logic signed [13:0] offset;
    logic signed [13:0] scaled;
    logic signed [7:0]  y_4;

    assign x0 = taps[5:0];
    assign x1 = taps[11:6];

    // stage 3: slope
    always_ff @(posedge stage_clk[0] or negedge reset_n) begin
      if (!reset_n) begin
        slope <= '0;
        base_3 <= '0;
        mu_3 <= '0;
      end else begin
        slope <= 7'(x1) - 7'(x0);
        base_3 <= x0;
        mu_3 <= {1'b0, mu};
      end
    end

    // stage 4: 256 y + 32
    // The weights of x0 and x1 are both non-negative and add up to 256, so the result
    // stays within -128..124. It needs no saturation, and 14 bits of the sum are enough.
    assign offset = {base_3, 8'd32};
    assign scaled = offset + 14'(slope) * 14'(mu_3);

    always_ff @(posedge stage_clk[1] or negedge reset_n) begin
      if (!reset_n) begin
        y_4 <= '0;
      end else begin
        y_4 <= 8'(scaled >>> 6);
      end
    end

    // stage 5: the value is final, this register keeps the latency of order 2
    always_ff @(posedge stage_clk[2] or negedge reset_n) begin
      if (!reset_n) begin
        y <= '0;
      end else begin
        y <= y_4;
      end
    end
  end else if (INTERP_ORDER == 2) begin : parabolic
    logic signed [5:0]  x0;
    logic signed [5:0]  x1;
    logic signed [5:0]  x2;
    logic signed [5:0]  x3;
    logic signed [8:0]  c1_3;
    logic signed [7:0]  c2_3;
    logic signed [5:0]  base_3;
    logic signed [8:0]  mu_3;
    logic signed [17:0] t;
    logic signed [17:0] t_4;
    logic signed [5:0]  base_4;
    logic signed [8:0]  mu_4;
    logic signed [22:0] offset;
    logic signed [25:0] sum;
    logic signed [10:0] value;
    logic               overflow;

    assign x0 = taps[5:0];
    assign x1 = taps[11:6];
    assign x2 = taps[17:12];
    assign x3 = taps[23:18];

    // stage 3: coefficients
    always_ff @(posedge stage_clk[0] or negedge reset_n) begin
      if (!reset_n) begin
        c1_3 <= '0;
        c2_3 <= '0;
        base_3 <= '0;
        mu_3 <= '0;
      end else begin
        c1_3 <= 9'sd3 * 9'(x2) - 9'(x3) - 9'(x1) - 9'(x0);
        c2_3 <= 8'(x3) - 8'(x2) - 8'(x1) + 8'(x0);
        base_3 <= x1;
        mu_3 <= {1'b0, mu};
      end
    end

    // stage 4: first multiply-add
    assign t = (18'(c1_3) <<< 8) + 18'(c2_3) * 18'(mu_3);

    always_ff @(posedge stage_clk[1] or negedge reset_n) begin
      if (!reset_n) begin
        t_4 <= '0;
        base_4 <= '0;
        mu_4 <= '0;
      end else begin
        t_4 <= t;
        base_4 <= base_3;
        mu_4 <= mu_3;
      end
    end

    // stage 5: second multiply-add, round and saturate
    // The rounding constant 2**14 shares the offset word with x[m] * 2**17.
    assign offset = {base_4, 17'h04000};
    assign sum = 26'(t_4) * 26'(mu_4) + 26'(offset);
    assign value = 11'(sum >>> 15);
    assign overflow = (value[10:7] != {4{value[7]}});

    always_ff @(posedge stage_clk[2] or negedge reset_n) begin
      if (!reset_n) begin
        y <= '0;
      end else if (overflow) begin
        y <= value[10] ? 8'h80 : 8'h7f;
      end else begin
        y <= value[7:0];
      end
    end
  end else if (INTERP_ORDER == 3) begin : cubic
    logic signed [5:0]  x0;
    logic signed [5:0]  x1;
    logic signed [5:0]  x2;
    logic signed [5:0]  x3;
    logic signed [9:0]  c1_3;
    logic signed [9:0]  c2_3;
    logic signed [8:0]  c3_3;
    logic signed [5:0]  base_3;
    logic signed [8:0]  mu_3;
    logic signed [16:0] square_3;
    logic signed [18:0] u;
    logic signed [17:0] c1_mu;
    logic signed [18:0] u_4;
    logic signed [17:0] c1_mu_4;
    logic signed [5:0]  base_4;
    logic signed [16:0] square_4;
    logic signed [34:0] z;
    logic signed [34:0] z_4b;
    logic signed [5:0]  base_4b;
    logic signed [46:0] offset;
    logic signed [49:0] sum;
    logic signed [10:0] value;
    logic               overflow;

    assign x0 = taps[5:0];
    assign x1 = taps[11:6];
    assign x2 = taps[17:12];
    assign x3 = taps[23:18];

    // stage 3: coefficients and mu squared
    always_ff @(posedge stage_clk[0] or negedge reset_n) begin
      if (!reset_n) begin
        c1_3 <= '0;
        c2_3 <= '0;
        c3_3 <= '0;
        base_3 <= '0;
        mu_3 <= '0;
        square_3 <= '0;
      end else begin
        c1_3 <= 10'sd6 * 10'(x2) - 10'sd2 * 10'(x0) - 10'sd3 * 10'(x1) - 10'(x3);
        c2_3 <= 10'sd3 * 10'(x0) - 10'sd6 * 10'(x1) + 10'sd3 * 10'(x2);
        c3_3 <= 9'sd3 * 9'(x1) - 9'sd3 * 9'(x2) + 9'(x3) - 9'(x0);
        base_3 <= x1;
        mu_3 <= {1'b0, mu};
        square_3 <= {1'b0, 16'(mu) * 16'(mu)};
      end
    end

    // stage 4: u and c1 * mu
    assign u = 19'(c3_3) * 19'(mu_3) + (19'(c2_3) <<< 8);
    assign c1_mu = 18'(c1_3) * 18'(mu_3);

    always_ff @(posedge stage_clk[1] or negedge reset_n) begin
      if (!reset_n) begin
        u_4 <= '0;
        c1_mu_4 <= '0;
        base_4 <= '0;
        square_4 <= '0;
      end else begin
        u_4 <= u;
        c1_mu_4 <= c1_mu;
        base_4 <= base_3;
        square_4 <= square_3;
      end
    end

    // stage 4b: z = (u * mu + c1 * 65536) * mu, expanded so that both products use operands
    // that are already registered
    assign z = 35'(u_4) * 35'(square_4) + (35'(c1_mu_4) <<< 16);

    always_ff @(posedge stage_clk[2] or negedge reset_n) begin
      if (!reset_n) begin
        z_4b <= '0;
        base_4b <= '0;
      end else begin
        z_4b <= z;
        base_4b <= base_4;
      end
    end

    // stage 5: divide by three, round and saturate
    // x[m] * 2**41 and the rounding constant 2**38 share one offset word, which adds 4 x[m]
    // after the shift by 39.
    assign offset = {base_4b, 41'h040_0000_0000};
    assign sum = 50'(z_4b) * 50'sd21845 + 50'(offset);
    assign value = 11'(sum >>> 39);
    assign overflow = (value[10:7] != {4{value[7]}});

    always_ff @(posedge stage_clk[3] or negedge reset_n) begin
      if (!reset_n) begin
        y <= '0;
      end else if (overflow) begin
        y <= value[10] ? 8'h80 : 8'h7f;
      end else begin
        y <= value[7:0];
      end
    end
  end

endmodule
