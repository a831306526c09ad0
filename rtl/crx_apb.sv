// APB3 completer that hands every transfer to the clk domain.
// The pclk half takes a transfer in its setup phase, loads the address,
// direction and write data into holding registers and raises a level request.
// The clk half presents the access to the register file until it is done,
// holds the read data and raises the acknowledge, and the two lines then
// return to zero in turn. Each domain's reset reaches the other half only as
// a synchronized level. While the clk domain is in reset, the pclk half ends
// every transfer with an error within a few cycles.

module crx_apb (
  input  logic        pclk,
  input  logic        pclk_reset_n,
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
  logic [2:0]  reset_wait;
  logic        reset_wait_done;
  logic        finish;
  logic        finish_error;
  logic        request_synced;
  logic        request_seen_low;
  logic        core_in_reset;
  logic        pclk_reset_busy;
  logic        bridge_in_reset;
  // verilator lint_off UNUSEDSIGNAL
  logic        core_reset_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] read_data_hold;
  logic        error_hold;

  // pclk half

  crx_sync u_acknowledge_sync (
    .clk(pclk),
    .reset_n(pclk_reset_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // reset reports
  crx_reset_cross u_core_reset_cross (
    .source_clk(clk),
    .source_reset_n(clk_reset_n),
    .source_busy(core_reset_busy),
    .dest_clk(pclk),
    .dest_reset_n(pclk_reset_n),
    .dest_in_reset(core_in_reset)
  );

  crx_reset_cross u_bridge_reset_cross (
    .source_clk(pclk),
    .source_reset_n(pclk_reset_n),
    .source_busy(pclk_reset_busy),
    .dest_clk(clk),
    .dest_reset_n(clk_reset_n),
    .dest_in_reset(bridge_in_reset)
  );

  // A transfer starts in its setup phase once the previous acknowledge has
  // dropped and the clk half has seen the last presetn. With the clk domain
  // in reset, an open request ends at once, but an acknowledge that is
  // already back still wins. A transfer that has not started yet waits up to
  // seven cycles for the reset to end and only then ends with an error,
  // because the release takes about four cycles to reach this side and an
  // access right after it must still be carried out.
  assign waiting = apb_psel & ~request & ~apb_pready;
  assign start = waiting & ~acknowledge_synced & ~core_in_reset & ~pclk_reset_busy;
  assign finish = request & acknowledge_synced;
  assign finish_error = apb_psel & ~apb_pready & ~finish & core_in_reset & (request | reset_wait_done);
  assign reset_wait_done = reset_wait == 3'd7;

  always_ff @(posedge pclk or negedge pclk_reset_n) begin
    if (!pclk_reset_n) begin
      reset_wait <= 3'd0;
    end else if (waiting & core_in_reset & ~reset_wait_done) begin
      reset_wait <= reset_wait + 3'd1;
    end else if (~waiting | ~core_in_reset) begin
      reset_wait <= 3'd0;
    end
  end

  always_ff @(posedge pclk or negedge pclk_reset_n) begin
    if (!pclk_reset_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      request <= start | (request & ~acknowledge_synced & ~core_in_reset);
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

  // The request synchronizer resets to 1, so that after a reset the clk half
  // waits for a request line that has truly been sampled low. A request left
  // high across the reset belongs to a transfer that the pclk half has ended
  // with an error and must not be served. A presetn clears the clk half
  // synchronously and drops an access that it has not yet served.
  crx_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .reset_n(clk_reset_n),
    .d(request),
    .q(request_synced)
  );

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      request_seen_low <= 1'b0;
      acknowledge <= 1'b0;
    end else if (bridge_in_reset) begin
      request_seen_low <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen_low <= request_seen_low | ~request_synced;
      acknowledge <= access_done | (acknowledge & request_synced);
    end
  end

  assign access_valid = request_synced & request_seen_low & ~acknowledge & ~bridge_in_reset;

  // Response holding registers, loaded only while the acknowledge is low.
  always_ff @(posedge clk) begin
    if (access_done) begin
      read_data_hold <= access_read_data;
      error_hold <= access_error;
    end
  end

endmodule
