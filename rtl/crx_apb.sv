// APB3 completer that hands every transfer to the clk domain.
// The pclk half takes a transfer in its setup phase, loads the address,
// direction and write data into holding registers and raises a level request.
// The clk half presents the access to the register file until it is done,
// holds the read data and raises the acknowledge, and the two lines then
// return to zero in turn. While the clk domain is in reset, the pclk half
// ends every transfer with an error within a few cycles.

module crx_apb (
  input  logic        pclk,
  input  logic        pclk_reset_n,
  input  logic        pclk_core_reset_n,
  input  logic        apb_psel,
  // The setup phase starts a transfer, so the enable is not needed, and
  // only word addresses are decoded.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        clk_bridge_reset_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic        request;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        waiting;
  logic        start;
  logic [1:0]  reset_wait;
  logic        reset_wait_done;
  logic        finish;
  logic        finish_error;
  logic        request_synced;
  logic        request_seen_low;
  logic        clk_half_reset_n;
  logic [31:0] read_data_hold;
  logic        error_hold;

  // pclk half

  crx_sync u_acknowledge_sync (
    .clk(pclk),
    .reset_n(pclk_reset_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // A transfer starts in its setup phase once the previous acknowledge has
  // dropped. With the clk domain in reset, an open request ends at once, but
  // an acknowledge that is already back still wins. A transfer that has not
  // started yet waits up to three cycles for the reset to end and only then
  // ends with an error, because the release takes two cycles to reach this
  // side and an access right after it must still be carried out. The
  // clk-domain reset falls here asynchronously, so flops may disagree at that
  // edge. Any mix is harmless, because the request is dropped at the next edge
  // and the clk half, being in reset, never serves it.
  assign waiting = apb_psel & ~request & ~apb_pready;
  assign start = waiting & ~acknowledge_synced & pclk_core_reset_n;
  assign finish = request & acknowledge_synced;
  assign finish_error = apb_psel & ~apb_pready & ~finish & ~pclk_core_reset_n & (request | reset_wait_done);
  assign reset_wait_done = reset_wait == 2'd3;

  always_ff @(posedge pclk or negedge pclk_reset_n) begin
    if (!pclk_reset_n) begin
      reset_wait <= 2'd0;
    end else if (waiting & ~pclk_core_reset_n & ~reset_wait_done) begin
      reset_wait <= reset_wait + 2'd1;
    end else if (~waiting | pclk_core_reset_n) begin
      reset_wait <= 2'd0;
    end
  end

  always_ff @(posedge pclk or negedge pclk_reset_n) begin
    if (!pclk_reset_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      request <= start | (request & ~acknowledge_synced & pclk_core_reset_n);
      apb_pready <= finish | finish_error;
      apb_pslverr <= finish_error | (finish & error_hold);
      apb_prdata <= finish ? read_data_hold : '0;
    end
  end

  // Holding registers of the request carry no reset, so that a reset of
  // either domain in mid-handshake cannot change what the clk half decodes.
  always_ff @(posedge pclk) begin
    if (start) begin
      access_address <= apb_paddr[11:2];
      access_write <= apb_pwrite;
      access_write_data <= apb_pwdata;
    end
  end

  // clk half

  // The clk half is reset by either domain's reset.
  assign clk_half_reset_n = clk_reset_n & clk_bridge_reset_n;

  // The request synchronizer resets to 1, so that after a reset the clk half
  // waits for a request line that has truly been sampled low. A request left
  // high across the reset belongs to a transfer that the pclk half has ended
  // with an error and must not be served.
  crx_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .reset_n(clk_half_reset_n),
    .d(request),
    .q(request_synced)
  );

  always_ff @(posedge clk or negedge clk_half_reset_n) begin
    if (!clk_half_reset_n) begin
      request_seen_low <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen_low <= request_seen_low | ~request_synced;
      acknowledge <= access_done | (acknowledge & request_synced);
    end
  end

  assign access_valid = request_synced & request_seen_low & ~acknowledge;

  // Response holding registers, loaded only while the acknowledge is low.
  always_ff @(posedge clk) begin
    if (access_done) begin
      read_data_hold <= access_read_data;
      error_hold <= access_error;
    end
  end

endmodule
