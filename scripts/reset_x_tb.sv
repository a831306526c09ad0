// Four-state check that no control output of crx is unknown after reset
`timescale 1ns/10ps

module reset_x_tb;

  localparam real CLK_PERIOD = 7.407;
  localparam real PCLK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 120;
  localparam int TRAFFIC_CYCLES = 400;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic [47:0] smp_i;
  logic [47:0] smp_q;
  logic        smp_valid;
  wire  [23:0] sym_data;
  wire         sym_valid;
  wire  [1:0]  sym_slip;
  wire         sym_mark;
  wire  [1:0]  sym_mark_lane;
  wire         sym_mark_inv;
  wire  [15:0] act_cmd;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  crx dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_slip(sym_slip),
    .sym_mark(sym_mark),
    .sym_mark_lane(sym_mark_lane),
    .sym_mark_inv(sym_mark_inv),
    .act_cmd(act_cmd),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // output checks
  bit clk_checking;
  bit pclk_checking;
  int samples;
  int unknowns;

  task automatic report_unknown(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= 10) $display("RESETX unknown %s = %b at %0.3f ns", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (clk_checking) begin
      samples++;
      if ($isunknown(sym_valid)) report_unknown("sym_valid", 32'(sym_valid));
      if ($isunknown(sym_slip)) report_unknown("sym_slip", 32'(sym_slip));
      if ($isunknown(sym_mark)) report_unknown("sym_mark", 32'(sym_mark));
      if ($isunknown(sym_mark_lane)) report_unknown("sym_mark_lane", 32'(sym_mark_lane));
      if ($isunknown(sym_mark_inv)) report_unknown("sym_mark_inv", 32'(sym_mark_inv));
      if ($isunknown(act_cmd)) report_unknown("act_cmd", 32'(act_cmd));
      if ($isunknown(scan_out)) report_unknown("scan_out", 32'(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", 32'(apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", 32'(apb_pslverr));
    end
  end

  // Registers start unknown, so outputs must be unknown before the resets act.
  int unknown_at_start;

  initial begin
    #0.4;
    unknown_at_start = $countbits({sym_valid, sym_slip, sym_mark, sym_mark_lane, sym_mark_inv, act_cmd, apb_pready, apb_pslverr},
                                  1'bx, 1'bz);
  end

  // APB transfer, started right after a pclk rising edge
  int transfers;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 64);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    transfers++;
  endtask

  // Both resets fall 0.5 ns in, with clocks running, so that every
  // asynchronous reset sees an edge whatever its start state.
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    smp_i = '0;
    smp_q = '0;
    smp_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    clk_checking = 1'b0;
    pclk_checking = 1'b0;
    samples = 0;
    unknowns = 0;
    transfers = 0;
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // clk side: reset, release, idle, then samples with gaps
  bit clk_done;

  initial begin
    clk_done = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    clk_checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      #1;
      smp_valid = ($urandom % 8) != 0;
      smp_i = {$urandom, $urandom};
      smp_q = {$urandom, $urandom};
      @(posedge clk);
    end
    #1;
    smp_valid = 1'b0;
    repeat (20) @(posedge clk);
    clk_done = 1'b1;
  end

  // pclk side: reset, release, then reads and writes of the register map
  bit pclk_done;

  initial begin
    pclk_done = 1'b0;
    repeat (RESET_CYCLES / 2) @(posedge pclk);
    #2;
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    pclk_checking = 1'b1;
    repeat (20) @(posedge pclk);
    apb_transfer(1'b0, 12'h000, '0);
    apb_transfer(1'b0, 12'h008, '0);
    apb_transfer(1'b1, 12'h010, 32'h0000_0305);
    apb_transfer(1'b0, 12'h010, '0);
    apb_transfer(1'b1, 12'h030, 32'h0000_000B);
    apb_transfer(1'b0, 12'h034, '0);
    apb_transfer(1'b0, 12'h040, '0);
    apb_transfer(1'b0, 12'hFFC, '0);
    apb_transfer(1'b1, 12'h000, 32'hFFFF_FFFF);
    pclk_done = 1'b1;
  end

  initial begin
    #200000;
    $display("RESETX ERROR watchdog expired");
    $finish;
  end

  initial begin
    wait (clk_done && pclk_done);
    $display("RESETX samples %0d unknown %0d transfers %0d unknown_before_reset %0d", samples, unknowns, transfers,
             unknown_at_start);
    $display("RESETX DONE");
    $finish;
  end

endmodule
