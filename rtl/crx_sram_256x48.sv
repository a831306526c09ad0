// Single-port 256x48 SRAM with registered read data

module crx_sram_256x48 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic        memory_enable;
  logic        read_enable;
  logic        write_enable;
  logic [47:0] macro_data;
  logic        read_issued;
  logic        data_clk;

  // Enables are held low in scan so that shift patterns never touch the array.
  assign memory_enable = (read | write) & ~scan_mode;
  assign read_enable = read & ~scan_mode;
  assign write_enable = write & ~scan_mode;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN({48{1'b0}}),
    .A_BIST_BM({48{1'b0}})
  );

  // read in the last cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
    end
  end

  // The read data changes only after a read, so its register is clocked only then.
  crx_clock_gate u_data_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(read_issued),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // The macro's clock-to-output takes most of the cycle, so its data is
  // registered at the pins. A_DOUT holds between reads, so this register
  // shows the last word read one cycle after the read.
  always_ff @(posedge data_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
