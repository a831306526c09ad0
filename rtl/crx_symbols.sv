// Soft symbols and the south output registers. The on-time I interpolants are scaled to 6 bits
// at stage 6 and wait for the marker result of their cycle, which sets the polarity at stage 9.
// Lanes after a marker's last symbol already take the new polarity.

module crx_symbols (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        y_valid,
  input  logic [31:0] on_i,
  input  logic        mark_valid,
  input  logic        mark_hit,
  input  logic [1:0]  mark_lane,
  input  logic        mark_inv,
  input  logic [1:0]  slip,
  output logic [23:0] sym_data,
  output logic        sym_valid,
  output logic [1:0]  sym_slip,
  output logic        sym_mark,
  output logic [1:0]  sym_mark_lane,
  output logic        sym_mark_inv
);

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
  logic clk_9;
  logic marker_clk;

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

  crx_clock_gate u_gate_9 (
    .clk(clk),
    .reset_n(reset_n),
    .enable(mark_valid),
    .test_enable(scan_en),
    .gated_clk(clk_9)
  );

  crx_clock_gate u_gate_marker (
    .clk(clk),
    .reset_n(reset_n),
    .enable(mark_valid & mark_hit),
    .test_enable(scan_en),
    .gated_clk(marker_clk)
  );

  // stage 6: scaling
  // (on_i + 2) >>> 2 lies in -32..32, so only the upper end saturates.
  logic [23:0] scaled;
  logic [23:0] soft_6;
  logic [23:0] soft_7;
  logic [23:0] soft_8;

  for (genvar k = 0; k < 4; k++) begin : scale
    logic signed [8:0] rounded;

    assign rounded = 9'(signed'(on_i[8*k+:8])) + 9'sd2;
    assign scaled[6*k+:6] = (rounded[8:7] == 2'b01) ? 6'h1f : 6'(rounded >>> 2);
  end

  always_ff @(posedge clk_6 or negedge reset_n) begin
    if (!reset_n) begin
      soft_6 <= '0;
    end else begin
      soft_6 <= scaled;
    end
  end

  // stages 7 and 8: wait for the marker result
  always_ff @(posedge clk_7 or negedge reset_n) begin
    if (!reset_n) begin
      soft_7 <= '0;
    end else begin
      soft_7 <= soft_6;
    end
  end

  always_ff @(posedge clk_8 or negedge reset_n) begin
    if (!reset_n) begin
      soft_8 <= '0;
    end else begin
      soft_8 <= soft_7;
    end
  end

  // stage 9: polarity
  // The polarity of the last marker is the one held on sym_mark_inv.
  logic [23:0] data;
  logic [3:0]  after_marker;

  assign after_marker = 4'b1110 << mark_lane;

  for (genvar j = 0; j < 4; j++) begin : polarity
    logic              invert;
    logic signed [5:0] value;

    assign invert = (mark_hit && after_marker[j]) ? mark_inv : sym_mark_inv;
    assign value = soft_8[6*j+:6];
    // -(-32) saturates to 31
    assign data[6*j+:6] = !invert ? value : (value == -6'sd32) ? 6'h1f : -value;
  end

  always_ff @(posedge clk_9 or negedge reset_n) begin
    if (!reset_n) begin
      sym_data <= '0;
    end else begin
      sym_data <= data;
    end
  end

  always_ff @(posedge marker_clk or negedge reset_n) begin
    if (!reset_n) begin
      sym_mark_lane <= '0;
      sym_mark_inv <= 1'b0;
    end else begin
      sym_mark_lane <= mark_lane;
      sym_mark_inv <= mark_inv;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sym_valid <= 1'b0;
      sym_slip <= '0;
      sym_mark <= 1'b0;
    end else begin
      sym_valid <= mark_valid;
      sym_slip <= slip;
      sym_mark <= mark_valid & mark_hit;
    end
  end

endmodule
