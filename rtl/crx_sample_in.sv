// Sample port registers and the six-sample history of each arm

module crx_sample_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [47:0] smp_i,
  input  logic [47:0] smp_q,
  input  logic        smp_valid,
  output logic [83:0] window_i,
  output logic [83:0] window_q,
  output logic        window_valid
);

  logic        port_clk;
  logic        history_clk;
  logic [47:0] sample_i;
  logic [47:0] sample_q;
  logic [35:0] history_i;
  logic [35:0] history_q;

  crx_clock_gate u_gate_port (
    .clk(clk),
    .reset_n(reset_n),
    .enable(smp_valid),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  crx_clock_gate u_gate_history (
    .clk(clk),
    .reset_n(reset_n),
    .enable(window_valid),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  // port registers
  always_ff @(posedge port_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= smp_i;
      sample_q <= smp_q;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= smp_valid;
    end
  end

  // history: samples 2 to 7 of the last valid cycle
  always_ff @(posedge history_clk or negedge reset_n) begin
    if (!reset_n) begin
      history_i <= '0;
      history_q <= '0;
    end else begin
      history_i <= sample_i[47:12];
      history_q <= sample_q[47:12];
    end
  end

  assign window_i = {sample_i, history_i};
  assign window_q = {sample_q, history_q};

endmodule
