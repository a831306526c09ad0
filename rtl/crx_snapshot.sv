// Raw-sample snapshot of 256 consecutive valid cycles in two 256x48 SRAMs.
// A trigger outside a capture starts one. Each valid stage-1 cycle is taken
// into a pipeline register beside the SRAMs and written one cycle later, so
// the capture counts as running until its last entry is in the SRAM. The
// snapshot is then frozen and can be read until the next trigger.

module crx_snapshot (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [47:0] sample_i,
  input  logic [47:0] sample_q,
  input  logic        sample_valid,
  input  logic        trigger,
  input  logic        read,
  input  logic [7:0]  read_index,
  output logic [95:0] read_data,
  output logic        capturing,
  output logic        frozen
);

  logic        active;
  logic        take;
  logic        start;
  logic [7:0]  entry;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [95:0] write_data;
  logic        data_clk;
  logic [7:0]  address;

  assign capturing = active | write_pending;
  assign start = trigger & ~capturing;
  assign take = sample_valid & active;

  // capture control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      entry <= '0;
      write_pending <= 1'b0;
      write_address <= '0;
      frozen <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (take && entry == 8'hFF) begin
        active <= 1'b0;
      end
      if (start) begin
        entry <= '0;
      end else if (take) begin
        entry <= entry + 8'd1;
      end
      write_pending <= take;
      if (take) begin
        write_address <= entry;
      end
      if (start) begin
        frozen <= 1'b0;
      end else if (write_pending && write_address == 8'hFF) begin
        frozen <= 1'b1;
      end
    end
  end

  // write pipeline register
  crx_clock_gate u_data_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_data <= '0;
    end else begin
      write_data <= {sample_q, sample_i};
    end
  end

  // Reads come only while no capture runs, so they never meet a write.
  assign address = write_pending ? write_address : read_index;

  crx_sram_256x48 u_snap_lo (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .read(read),
    .write(write_pending),
    .address(address),
    .write_data(write_data[47:0]),
    .read_data(read_data[47:0])
  );

  crx_sram_256x48 u_snap_hi (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .read(read),
    .write(write_pending),
    .address(address),
    .write_data(write_data[95:48]),
    .read_data(read_data[95:48])
  );

endmodule
