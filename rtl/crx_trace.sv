// Decimated loop trace of 256 entries in one 256x64 SRAM.
// An arm outside a trace starts one. Of the valid cycles that reach stage 9,
// the first and then every (decim + 1)th is taken into a pipeline register
// beside the SRAM and written one cycle later. After the last entry is in the
// SRAM the trace is frozen and can be read until it is armed again.

module crx_trace (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [10:0] car_error,
  input  logic [10:0] ted_error,
  input  logic [13:0] car_integ,
  input  logic [11:0] tim_integ,
  input  logic [15:0] command,
  input  logic        entry_valid,
  input  logic        arm,
  input  logic [7:0]  decim,
  input  logic        read,
  input  logic [7:0]  read_index,
  output logic [63:0] read_data,
  output logic        armed,
  output logic        frozen
);

  logic        active;
  logic        start;
  logic        step;
  logic        take;
  logic [7:0]  skip;
  logic [7:0]  entry;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        data_clk;
  logic [7:0]  address;

  assign armed = active | write_pending;
  assign start = arm & ~armed;
  assign step = entry_valid & active;
  assign take = step & (skip == 8'd0);

  // trace control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      skip <= '0;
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
        skip <= '0;
      end else if (take) begin
        skip <= decim;
      end else if (step) begin
        skip <= skip - 8'd1;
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
      write_data <= {car_error, ted_error, car_integ, tim_integ, command};
    end
  end

  // Reads come only while the trace is not armed, so they never meet a write.
  assign address = write_pending ? write_address : read_index;

  crx_sram_256x64 u_trace (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .read(read),
    .write(write_pending),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

endmodule
