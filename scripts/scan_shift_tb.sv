// Scan shift through all eight chains of a crx netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int HEAD = 32;
  localparam int TAIL = 48;

  logic        clk;
  logic        rst_n;
  logic        presetn;
  logic [47:0] smp_i;
  logic [47:0] smp_q;
  logic        smp_valid;
  logic [23:0] sym_data;
  logic        sym_valid;
  logic [1:0]  sym_slip;
  logic        sym_mark;
  logic [1:0]  sym_mark_lane;
  logic        sym_mark_inv;
  logic [15:0] act_cmd;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  // Both clocks shift at the same 40 ns period.
  crx dut (
    .clk(clk),
    .pclk(clk),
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

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // Chain lengths and inversions come from the trace of the database.
  int length [CHAINS];
  int parity [CHAINS];
  int longest;

  // Stream of each chain: alternating bits, a walking one, a walking zero,
  // then an LFSR seeded by the chain so that no two chains carry the same bits
  localparam int MAX_EDGES = 4096;
  logic stream [CHAINS][MAX_EDGES];

  task automatic fill_streams();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'(chain) << 9) ^ 16'(chain + 1);
      for (int index = 0; index < MAX_EDGES; index++) begin
        if (index < 8) stream[chain][index] = index[0];
        else if (index < 20) stream[chain][index] = (index == 8 + chain);
        else if (index < HEAD) stream[chain][index] = (index != 20 + chain);
        else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stream[chain][index] = lfsr[0];
        end
      end
    end
  endtask

  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int held_errors [CHAINS];
  int edges;

  initial begin
    string name;
    int value;
    scan_en = 1'b1;
    scan_mode = 1'b1;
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
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN ERROR no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      name = $sformatf("parity%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      parity[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Every chain is filled once and unloaded. Inputs change and outputs are
    // sampled at the falling edge. After rising edge e, the last flop of a
    // chain of length L holds stream bit e - L.
    edges = longest + (longest > HEAD + TAIL ? longest : HEAD + TAIL);
    if (edges >= MAX_EDGES) begin
      $display("SCAN ERROR chains of %0d flops are longer than the testbench allows", longest);
      $finish;
    end
    fill_streams();
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream[chain][edge_index - length[chain]] ^ parity[chain][0])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = edge_index;
          end
        end
        scan_in[chain] = stream[chain][edge_index];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d checked %0d mismatches %0d first at edge %0d", chain, length[chain],
               checked[chain], errors[chain], first_error[chain]);

    // The same shift with both reset pins low. In scan_mode the pins act on
    // the flops directly, so no chain may pass its pattern through.
    rst_n = 1'b0;
    presetn = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) held_errors[chain] = 0;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain] && scan_out[chain] !== (stream[chain][edge_index - length[chain]] ^ parity[chain][0]))
          held_errors[chain]++;
        scan_in[chain] = stream[chain][edge_index];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN reset held chain %0d mismatches %0d", chain, held_errors[chain]);
    $display("SCAN DONE edges %0d", edges);
    $finish;
  end

endmodule
