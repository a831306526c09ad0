// FIFO of 256 ranging tags in one single-port 256x64 SRAM.
// A tag offered at stage 10 is written at once unless the FIFO is full, in
// which case it is dropped and counted. A pop is served in the first cycle
// without a write, and emptiness is judged in that cycle. The popped tag
// leaves the SRAM's read register two cycles after it is served.

module crx_tag_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [63:0] tag,
  input  logic        tag_valid,
  input  logic        pop,
  output logic        served,
  output logic [63:0] read_data,
  output logic [8:0]  level,
  output logic        empty,
  output logic        full,
  output logic [15:0] dropped
);

  logic       write;
  logic       read;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] address;
  logic       count_clk;

  assign empty = (level == 9'd0);
  assign full = level[8];
  assign write = tag_valid & ~full;
  assign served = pop & ~write;
  assign read = served & ~empty;

  // The pointers, level and drop count move only when a tag is offered or
  // read, so they are clocked only then.
  crx_clock_gate u_count_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(tag_valid | read),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // pointers and level
  always_ff @(posedge count_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      dropped <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (write) begin
        level <= level + 9'd1;
      end else if (read) begin
        level <= level - 9'd1;
      end
      if (tag_valid && full) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  assign address = write ? write_pointer : read_pointer;

  crx_sram_256x64 u_tags (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .read(read),
    .write(write),
    .address(address),
    .write_data(tag),
    .read_data(read_data)
  );

endmodule
