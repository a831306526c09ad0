// Simulation model of the kit's clock gate with scan enable, for Verilator

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  // The enable latch is open while CLK is low, so an enable that changes at
  // the rising edge acts from the next edge on.
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
