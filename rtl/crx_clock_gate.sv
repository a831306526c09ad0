// Latch-based clock gate with scan test enable

module crx_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stays open while reset is asserted, so that every register
  // behind it sees clock edges with its reset low. A simulator that starts
  // with the reset already low sees no falling edge to act on.
  sg13g2_slgcp_1 u_gate (
    .GATE(enable | ~reset_n),
    .SCE(test_enable),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
