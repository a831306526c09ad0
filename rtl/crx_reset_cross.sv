// Reports one domain's reset to another domain as a synchronous level.
// A flag in the source domain is set by the source reset, asynchronously and
// in its own domain only, and stays set until the destination has seen it.
// The destination samples it through two flip-flops, and that level comes back
// through two more as the acknowledge that clears the flag, so a reset pulse
// of any width is seen, and the destination never gets an asynchronous edge.

module crx_reset_cross (
  input  logic source_clk,
  input  logic source_reset_n,
  output logic source_busy,

  input  logic dest_clk,
  input  logic dest_reset_n,
  output logic dest_in_reset
);

  logic flag;
  logic acknowledge;

  // source flag
  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      flag <= 1'b1;
    end else if (acknowledge) begin
      flag <= 1'b0;
    end
  end

  // The destination assumes the source is in reset until it has sampled the
  // flag, so its own reset cannot hide one of the source's.
  crx_sync #(
    .RESET_VALUE(1'b1)
  ) u_dest_sync (
    .clk(dest_clk),
    .reset_n(dest_reset_n),
    .d(flag),
    .q(dest_in_reset)
  );

  crx_sync u_acknowledge_sync (
    .clk(source_clk),
    .reset_n(source_reset_n),
    .d(dest_in_reset),
    .q(acknowledge)
  );

  assign source_busy = flag | acknowledge;

endmodule
