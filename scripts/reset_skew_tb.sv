// Skewed reset assertion against the APB bridge's holding registers, one case per run
`timescale 1ns/1ps

module reset_skew_tb;

  localparam int CLK_PERIOD_PS = 7407;
  localparam int PCLK_PERIOD_PS = 20000;
  localparam int APB_TIMEOUT = 64;
  localparam int TAG_CYCLES = 12;

  // A request that the first clk synchronizer flop takes this long after its
  // pclk edge is served only after the next pclk edge.
  localparam int LATE_MIN_PS = 6300;
  localparam int LATE_MAX_PS = 7200;

  localparam logic [11:0] CAR_GAIN = 12'h010;
  localparam logic [11:0] MARK_THRESH = 12'h030;
  localparam logic [11:0] TAG_DATA0 = 12'h040;
  localparam logic [31:0] GAIN_WRITTEN = 32'h0000_0305;
  localparam logic [31:0] GAIN_REWRITTEN = 32'h0000_0C06;
  localparam logic [3:0]  CAR_KP_RESET = 4'd8;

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

  // clocks, on whole picoseconds so that edges can be predicted
  int last_clk_ps;

  function automatic int now_ps();
    return $rtoi($realtime * 1000.0 + 0.5);
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #3.704;
      clk = 1'b1;
      last_clk_ps = now_ps();
      #3.703;
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #4.3;
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #10.0;
    end
  end

  bit skew;
  logic [8*16-1:0] case_name;

  task automatic error(input string text);
    $display("SKEW ERROR %0s: %0s", case_name, text);
    $finish;
  endtask

  // APB access, called right after a pclk rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slave_error);
    logic ready;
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
      @(negedge pclk);
      ready = apb_pready;
      slave_error = apb_pslverr;
      read_data = apb_prdata;
      @(posedge pclk);
      cycles++;
      if (cycles > APB_TIMEOUT) error($sformatf("APB access of 0x%03h did not end", address));
    end while (ready !== 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic slave_error;
    apb_access(1'b1, address, data, read_data, slave_error);
    if (slave_error !== 1'b0) error($sformatf("setup write of 0x%03h ended with pslverr", address));
  endtask

  // Returns at a pclk edge such that a transfer set up right after it raises
  // its request late in the clk period.
  task automatic wait_for_late_phase();
    int start_ps;
    int first_clk_ps;
    do begin
      @(posedge pclk);
      start_ps = now_ps() + PCLK_PERIOD_PS;
      first_clk_ps = last_clk_ps + ((start_ps - last_clk_ps) / CLK_PERIOD_PS + 1) * CLK_PERIOD_PS;
    end while (first_clk_ps - start_ps < LATE_MIN_PS || first_clk_ps - start_ps > LATE_MAX_PS);
  endtask

  task automatic rst_n_release();
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // The first synchronizer flop in pclk takes the acknowledge of the read
  // (p1), and rst_n falls before the pclk half loads apb_prdata two edges
  // later. With skew, the acknowledge and the source of the read (the kp
  // field of CAR_GAIN or the tag FIFO's level) reach reset a clk edge ahead
  // of the rest.
  task automatic served_access(input logic [11:0] address, output logic [31:0] read_data,
                               output logic slave_error);
    fork
      apb_access(1'b0, address, '0, read_data, slave_error);
      begin
        do begin
          @(posedge pclk);
          #0.1;
        end while (dut.u_apb.u_acknowledge_sync.first_stage !== 1'b1);
        #1;
        if (dut.u_apb.acknowledge !== 1'b1 || apb_pready !== 1'b0) error("no served access at p1");
        if (skew) begin
          force dut.u_apb.acknowledge = 1'b0;
          if (address == CAR_GAIN) force dut.u_regs.car_kp = CAR_KP_RESET;
          if (address == TAG_DATA0) force dut.u_tag_fifo.level = 9'd0;
        end
        @(posedge clk);
        #0.5;
        if (apb_pready !== 1'b0) error("the response was out before rst_n fell");
        rst_n = 1'b0;
        #1;
        release dut.u_apb.acknowledge;
        release dut.u_regs.car_kp;
        release dut.u_tag_fifo.level;
        rst_n_release();
      end
    join
  endtask

  // A write that the clk half serves only after the pclk edge at which
  // presetn falls. With skew, the request and the master's own address and
  // data registers reach reset ahead of the rest, so the bus shows a write
  // of 0 to address 0 at a pclk edge while the request is already low.
  task automatic presetn_write(output logic [31:0] read_data, output logic slave_error);
    int start_ps;
    wait_for_late_phase();
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = CAR_GAIN;
    apb_pwdata = GAIN_REWRITTEN;
    @(posedge pclk);
    start_ps = now_ps();
    #1;
    apb_penable = 1'b1;
    wait (dut.u_apb.u_request_sync.first_stage === 1'b1);
    #0.5;
    if (skew) force dut.u_apb.request = 1'b0;
    #((start_ps + PCLK_PERIOD_PS - 2000 - now_ps()) / 1000.0);
    if (dut.u_apb.request_synced !== 1'b1 || dut.u_apb.acknowledge !== 1'b0)
      error("the clk half had served the write before presetn");
    apb_paddr = '0;
    apb_pwdata = '0;
    @(posedge pclk);
    #0.5;
    presetn = 1'b0;
    #1;
    release dut.u_apb.request;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    repeat (4) @(posedge pclk);
    #2;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    apb_access(1'b0, CAR_GAIN, '0, read_data, slave_error);
  endtask

  // A read that the clk half has not seen yet when rst_n falls. With skew,
  // the request synchronizer and the kp field of CAR_GAIN reach reset just
  // after the request rises, and the acknowledge only after the next pclk
  // edge. That long skew stands in for a runt acknowledge that the
  // synchronizer catches.
  logic request_synced_reset;

  task automatic unseen_request(output logic [31:0] read_data, output logic slave_error);
    wait_for_late_phase();
    fork
      apb_access(1'b0, CAR_GAIN, '0, read_data, slave_error);
      begin
        @(posedge pclk);
        #1;
        if (dut.u_apb.request !== 1'b1 || dut.u_apb.request_synced !== 1'b0 || dut.u_apb.acknowledge !== 1'b0)
          error("the request was not in flight");
        if (skew) begin
          force dut.u_apb.u_request_sync.second_stage = request_synced_reset;
          force dut.u_regs.car_kp = CAR_KP_RESET;
        end
        @(posedge pclk);
        #0.5;
        rst_n = 1'b0;
        #1;
        release dut.u_apb.u_request_sync.second_stage;
        release dut.u_regs.car_kp;
        rst_n_release();
      end
    join
  endtask

  // Tags come in every valid cycle at the widest threshold, because the
  // marker has 29 ones and the history is all zero.
  task automatic fill_tags();
    apb_write(MARK_THRESH, 32'd31);
    @(posedge clk);
    #1;
    smp_valid = 1'b1;
    repeat (TAG_CYCLES) @(posedge clk);
    #1;
    smp_valid = 1'b0;
    repeat (40) @(posedge clk);
  endtask

  logic [31:0] read_data;
  logic        slave_error;
  bit          documented;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("skew=%d", skew)) skew = 1'b0;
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

    // both resets, released with the clocks running
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    request_synced_reset = dut.u_apb.request_synced;
    #2;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);

    apb_write(CAR_GAIN, GAIN_WRITTEN);
    if (case_name == "served_pop") fill_tags();
    repeat (10) @(posedge pclk);

    case (case_name)
      "served_read": begin
        served_access(CAR_GAIN, read_data, slave_error);
        documented = read_data === GAIN_WRITTEN && slave_error === 1'b0;
      end
      "served_pop": begin
        served_access(TAG_DATA0, read_data, slave_error);
        documented = read_data !== '0 && slave_error === 1'b0;
      end
      "presetn_write": begin
        presetn_write(read_data, slave_error);
        documented = read_data === GAIN_REWRITTEN && slave_error === 1'b0;
      end
      "unseen_request": begin
        unseen_request(read_data, slave_error);
        documented = read_data === '0 && slave_error === 1'b1;
      end
      default: error("unknown case");
    endcase

    if (!skew && !documented)
      error($sformatf("without skew it ends with prdata 0x%08h pslverr %b, against the interface specification",
                      read_data, slave_error));
    $display("SKEW outcome prdata 0x%08h pslverr %b", read_data, slave_error);
    $display("SKEW DONE");
    $finish;
  end

  initial begin
    #60000;
    $display("SKEW ERROR %0s: watchdog expired", case_name);
    $finish;
  end

endmodule
