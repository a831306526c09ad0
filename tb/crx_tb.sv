// Dryas-CRX top-level testbench
`timescale 1ns/1ps

module crx_tb;

  localparam int MAX_EDGES = 1 << 18;
  localparam int MAX_TRANSFERS = 1 << 14;
  localparam int APB_TIMEOUT = 64;
  localparam int LATENCY_LIMIT = 10;

  // A transfer in a held rst_n waits seven pclk cycles for the release and then
  // ends with an error, within nine pclk edges of its setup edge. One that
  // starts as rst_n falls may first wait for the bridge to see the reset.
  localparam int RESET_END_CYCLES = 9;
  localparam int RESET_FALL_END_CYCLES = 10;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_FIRST_EDGE = 4.3;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_CAR_GAIN    = 12'h010;
  localparam logic [11:0] ADDR_CAR_LIM_HI  = 12'h014;
  localparam logic [11:0] ADDR_CAR_LIM_LO  = 12'h018;
  localparam logic [11:0] ADDR_TIM_GAIN    = 12'h020;
  localparam logic [11:0] ADDR_TIM_PHASE   = 12'h028;
  localparam logic [11:0] ADDR_MARK_THRESH = 12'h030;
  localparam logic [11:0] ADDR_MARK_COUNT  = 12'h034;
  localparam logic [11:0] ADDR_TAG_DROPPED = 12'h038;
  localparam logic [11:0] ADDR_TAG_DATA0   = 12'h040;
  localparam logic [11:0] ADDR_TAG_DATA1   = 12'h044;
  localparam logic [11:0] ADDR_SNAP_INDEX  = 12'h050;
  localparam logic [11:0] ADDR_SNAP_DATA0  = 12'h054;
  localparam logic [11:0] ADDR_SNAP_DATA1  = 12'h058;
  localparam logic [11:0] ADDR_SNAP_DATA2  = 12'h05C;
  localparam logic [11:0] ADDR_TRACE_CTRL  = 12'h060;
  localparam logic [11:0] ADDR_TRACE_INDEX = 12'h064;
  localparam logic [11:0] ADDR_TRACE_DATA0 = 12'h068;
  localparam logic [11:0] ADDR_TRACE_DATA1 = 12'h06C;
  localparam logic [31:0] ID_VALUE = 32'h4352_5831;

  // Read-write registers and their reset values
  localparam int RW_COUNT = 8;
  localparam int CAR_LIM_HI_SLOT = 1;
  localparam int MARK_THRESH_SLOT = 4;

  function automatic logic [11:0] rw_address(input int slot);
    case (slot)
      0: return ADDR_CAR_GAIN;
      1: return ADDR_CAR_LIM_HI;
      2: return ADDR_CAR_LIM_LO;
      3: return ADDR_TIM_GAIN;
      4: return ADDR_MARK_THRESH;
      5: return ADDR_SNAP_INDEX;
      6: return ADDR_TRACE_CTRL;
      default: return ADDR_TRACE_INDEX;
    endcase
  endfunction

  function automatic logic [31:0] rw_default(input int slot);
    case (slot)
      0: return 32'h0000_0208;
      1: return 32'h07FF_FFFF;
      2: return 32'h0800_0000;
      3: return 32'h0000_050C;
      4: return 32'h0000_0008;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Values written before the presetn sweeps, every one away from its default
  function automatic logic [31:0] rw_pattern(input int slot);
    case (slot)
      0: return 32'h0000_0305;
      1: return 32'h0123_4567;
      2: return 32'h0F00_1234;
      3: return 32'h0000_0207;
      4: return 32'h0000_000B;
      5: return 32'h0000_003C;
      6: return 32'h0000_0011;
      default: return 32'h0000_0022;
    endcase
  endfunction

  // Design ports
  logic        clk;
  logic        pclk;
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
  logic [7:0]  scan_out;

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

  string test_name;
  real   period_ns;
  longint clk_edge;

  event never;

  task automatic fail(input string reason);
    $display("%s: %s", test_name, reason);
    $display("BENCH FAIL");
    $finish;
    @(never);
  endtask

  // Clocks
  initial begin
    int period_ps;
    int high_ps;
    clk = 1'b0;
    clk_edge = -1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.407;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      clk_edge = clk_edge + 1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_FIRST_EDGE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // presetn at start, a falling edge at 0.5 ns so that the reset acts from any start state
  bit bus_ready;

  initial begin
    bus_ready = 1'b0;
    presetn = 1'b1;
    #0.5;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #5;
    presetn = 1'b1;
    bus_ready = 1'b1;
  end

  initial begin
    rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // APB access, called right after a pclk rising edge. Inputs change 1 ns after
  // the edge and outputs are sampled at the falling edge before the next one. The
  // transfer is dropped when apb_abort rises, as a CPU held in presetn would drop it.
  bit apb_abort;

  function automatic string direction(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int cycles,
                            output bit aborted);
    logic ready;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    cycles = 0;
    ready = 1'b0;

    // setup phase
    if (!apb_abort) #1;
    if (!apb_abort) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      // Reads drive junk write data, so that a read carried out as a write shows up.
      apb_pwdata = write ? data : 32'hDEAD_0000 | 32'(address);
      @(posedge pclk);
      cycles = 1;
    end

    // access phase
    if (!apb_abort) #1;
    if (!apb_abort) apb_penable = 1'b1;
    while (!apb_abort && ready !== 1'b1) begin
      @(negedge pclk);
      ready = apb_pready;
      error = apb_pslverr;
      read_data = apb_prdata;
      @(posedge pclk);
      cycles = cycles + 1;
      if (cycles > APB_TIMEOUT)
        fail($sformatf("APB %s of 0x%03h did not end within %0d pclk cycles", direction(write), address, APB_TIMEOUT));
    end

    if (apb_abort) begin
      aborted = 1'b1;
      read_data = '0;
      error = 1'b0;
    end else begin
      #1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_check(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input bit expected_error, input string label);
    logic [31:0] read_data;
    logic error;
    int cycles;
    bit aborted;
    apb_access(write, address, data, read_data, error, cycles, aborted);
    if (error !== expected_error)
      fail($sformatf("%s: APB %s of 0x%03h ended with pslverr %b, expected %b",
                     label, direction(write), address, error, expected_error));
    if (!write && !error && read_data !== data)
      fail($sformatf("%s: APB read of 0x%03h returned 0x%08h, expected 0x%08h",
                     label, address, read_data, data));
    if (!write && error && read_data !== '0)
      fail($sformatf("%s: APB read of 0x%03h ended with pslverr and data 0x%08h, expected 0",
                     label, address, read_data));
  endtask

  // Model cases

  logic [99:0] stimulus [MAX_EDGES];
  logic [51:0] expected [MAX_EDGES];
  logic [95:0] transfers [MAX_TRANSFERS];
  int edge_count;
  int transfer_count;
  int transfer_index;
  bit transfers_done;
  bit stimulus_done;

  // reset_clk and marker runs add accesses of their own between the case's
  bit rst_n_released;
  bit reset_read_done;
  int rst_n_low_pclk_edges;
  int reset_reads;
  int release_reads;
  bit presetn_pulse_done;
  longint presetn_pulse_edge;

  function automatic string output_text(input logic [51:0] word);
    return $sformatf("sym_slip %b act_cmd %04h sym_mark_inv %b sym_mark_lane %0d sym_mark %b sym_valid %b sym_data %06h",
                     word[46:45], word[44:29], word[28], word[27:26], word[25], word[24], word[23:0]);
  endfunction

  function automatic logic [51:0] output_word();
    return {5'b00000, sym_slip, act_cmd, sym_mark_inv, sym_mark_lane, sym_mark, sym_valid, sym_data};
  endfunction

  task automatic drive_line(input logic [99:0] line);
    rst_n = line[97];
    smp_valid = line[96];
    smp_q = line[95:48];
    smp_i = line[47:0];
  endtask

  task automatic load_case(input string name);
    string folder;
    int descriptor;
    folder = {"tests/cases/", name, "/"};
    foreach (stimulus[n]) stimulus[n] = '0;
    foreach (expected[n]) expected[n] = '1;
    foreach (transfers[n]) transfers[n] = '1;
    descriptor = $fopen({folder, "stim.hex"}, "r");
    if (descriptor == 0) fail({"cannot open ", folder, "stim.hex"});
    $fclose(descriptor);
    descriptor = $fopen({folder, "expect.hex"}, "r");
    if (descriptor == 0) fail({"cannot open ", folder, "expect.hex"});
    $fclose(descriptor);
    descriptor = $fopen({folder, "apb.hex"}, "r");
    if (descriptor == 0) fail({"cannot open ", folder, "apb.hex"});
    $fclose(descriptor);
    $readmemh({folder, "stim.hex"}, stimulus);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "apb.hex"}, transfers);

    edge_count = -1;
    for (int n = 0; n < MAX_EDGES; n++) begin
      if (stimulus[n][99]) begin
        edge_count = n;
        break;
      end
      if (stimulus[n][98]) fail($sformatf("stim.hex line %0d has bit 98 set", n));
    end
    if (edge_count < 4) fail("stim.hex has no end marker after at least four lines");
    for (int n = 0; n < 4; n++)
      if (stimulus[n][97]) fail("stim.hex does not hold rst_n low for the first four edges");
    for (int n = 0; n < edge_count; n++)
      if (expected[n][51:47] != 5'b00000) fail($sformatf("expect.hex line %0d is missing or malformed", n));

    transfer_count = -1;
    for (int n = 0; n < MAX_TRANSFERS; n++) begin
      if (transfers[n][63:60] == 4'hF) begin
        transfer_count = n;
        break;
      end
      if (!(transfers[n][63:60] inside {4'h1, 4'h2, 4'h3}))
        fail($sformatf("apb.hex line %0d has kind %0h", n, transfers[n][63:60]));
    end
    if (transfer_count < 0) fail("apb.hex has no end line");
    $display("%s: %0d edges, %0d APB transfers", name, edge_count, transfer_count);
  endtask

  // Edge of the one cycle in which only sample 7 of smp_q changes
  function automatic int find_sample7_change();
    logic [99:0] difference;
    for (int n = 1; n < edge_count; n++) begin
      difference = stimulus[n] ^ stimulus[n-1];
      if (difference != '0 && (difference & ~(100'h3F << 90)) == '0 && stimulus[n][97:96] == 2'b11
          && stimulus[n-1][97:96] == 2'b11)
        return n;
    end
    return -1;
  endfunction

  function automatic bit next_transfer_far(input int index, input int margin);
    if (index >= transfer_count) return 1'b1;
    return longint'(transfers[index][95:64]) >= clk_edge + margin;
  endfunction

  task automatic play_transfers();
    logic [95:0] entry;
    logic [31:0] read_data;
    logic error;
    int cycles;
    bit aborted;
    transfer_index = 0;
    #2;
    wait (bus_ready);
    forever begin
      @(posedge pclk);
      if (rst_n === 1'b0) rst_n_low_pclk_edges = rst_n_low_pclk_edges + 1;
      else begin
        rst_n_low_pclk_edges = 0;
        reset_read_done = 1'b0;
      end

      if (transfer_index < transfer_count && clk_edge >= longint'(transfers[transfer_index][95:64])) begin
        entry = transfers[transfer_index];
        apb_access(entry[63:60] == 4'h1, entry[43:32], entry[31:0], read_data, error, cycles, aborted);
        if (error !== entry[56])
          fail($sformatf("APB transfer %0d (kind %0h, 0x%03h, start edge %0d) ended with pslverr %b, expected %b",
                         transfer_index, entry[63:60], entry[43:32], entry[95:64], error, entry[56]));
        if (entry[63:60] == 4'h2 && read_data !== entry[31:0])
          fail($sformatf("APB transfer %0d (read 0x%03h, start edge %0d) returned 0x%08h, expected 0x%08h",
                         transfer_index, entry[43:32], entry[95:64], read_data, entry[31:0]));
        transfer_index = transfer_index + 1;
        rst_n_released = 1'b0;
        continue;
      end

      // first pclk cycle after an rst_n release
      if (test_name == "reset_clk" && rst_n_released && rst_n === 1'b1 && next_transfer_far(transfer_index, 60)) begin
        rst_n_released = 1'b0;
        apb_check(1'b0, ADDR_ID, ID_VALUE, 1'b0, "read in the first pclk cycle after rst_n rises");
        release_reads = release_reads + 1;
        continue;
      end
      rst_n_released = 1'b0;

      // read while rst_n is held, after the bridge has seen it
      if (test_name == "reset_clk" && rst_n === 1'b0 && rst_n_low_pclk_edges >= 4 && !stimulus_done
          && clk_edge + 30 < edge_count && stimulus[clk_edge + 30][97] == 1'b0
          && !reset_read_done && next_transfer_far(transfer_index, 60)) begin
        reset_read_done = 1'b1;
        apb_access(1'b0, ADDR_ID, 32'h0, read_data, error, cycles, aborted);
        if (error !== 1'b1 || read_data !== '0 || cycles > RESET_END_CYCLES)
          fail($sformatf("read during rst_n ended after %0d pclk cycles with pslverr %b and data 0x%08h, expected pslverr within %0d and 0",
                         cycles, error, read_data, RESET_END_CYCLES));
        reset_reads = reset_reads + 1;
        continue;
      end

      // presetn pulse in mid-traffic, then an access in the first pclk cycle after it
      if (test_name == "marker" && !presetn_pulse_done && clk_edge >= edge_count / 3 && clk_edge < edge_count
          && stimulus[clk_edge][97:96] == 2'b11 && next_transfer_far(transfer_index, 60)) begin
        presetn_pulse_done = 1'b1;
        presetn_pulse_edge = clk_edge;
        #3;
        presetn = 1'b0;
        repeat (2) @(posedge pclk);
        #3;
        presetn = 1'b1;
        @(posedge pclk);
        apb_check(1'b0, ADDR_ID, ID_VALUE, 1'b0, "read in the first pclk cycle after presetn rises");
        continue;
      end

      if (transfer_index >= transfer_count && stimulus_done) break;
    end
    transfers_done = 1'b1;
  endtask

  // Anti-windup recovery (windup case)
  //
  // The case uses full-range limits and runs at ki = 4, kp = 2 at both limits and after each
  // turn (ki = 15 only to travel between the limits). It keeps every I sample positive and
  // gives Q one sign per stretch. The timing error is then zero and P keeps its reset value
  // (b = -2, mu = 0), so each on-time interpolant is four times its window tap and the
  // carrier error of a valid cycle can be worked out from the samples alone.

  // The hold blocks only errors that push further out, so the first reversed error steps
  // the integrator back by 16 |d|. At |d| near 512 that and the proportional term come to
  // about 2.5 command steps, so the very first command with the reversed error is off the limit.
  localparam int RECOVERY_COMMANDS = 1;
  localparam int COMMAND_STAGE = 9;
  localparam int COMMAND_HIGH = 32767;
  localparam int COMMAND_LOW = -32768;

  int car_error [MAX_EDGES];
  bit car_command [MAX_EDGES];
  bit windup_have_last;
  int windup_last_command;
  int windup_last_error;
  int windup_pending;
  int windup_since_turn;
  int windup_pinned [2];
  int windup_recoveries [2];
  int windup_moves;

  function automatic int tap(input logic [47:0] samples, input int index);
    return int'(signed'(samples[6*index+:6]));
  endfunction

  function automatic int error_term(input int on_i, input int on_q);
    return on_i >= 0 ? 4 * on_q : -4 * on_q;
  endfunction

  task automatic windup_prepare();
    logic [47:0] last_i;
    logic [47:0] last_q;
    int live;
    last_i = '0;
    last_q = '0;
    live = 0;
    for (int m = 0; m < edge_count; m++) begin
      car_error[m] = 0;
      car_command[m] = 1'b0;
      if (!stimulus[m][97]) begin
        live = 0;
        last_i = '0;
        last_q = '0;
        continue;
      end
      live = live + 1;

      // the reset synchronizer lets the logic update from the third edge after release
      if (live < 3 || !stimulus[m][96]) continue;
      car_error[m] = error_term(tap(last_i, 6), tap(last_q, 6));
      for (int k = 1; k < 4; k++)
        car_error[m] += error_term(tap(stimulus[m][47:0], 2 * k - 2), tap(stimulus[m][95:48], 2 * k - 2));
      car_command[m] = 1'b1;
      last_i = stimulus[m][47:0];
      last_q = stimulus[m][95:48];
    end
    windup_have_last = 1'b0;
    windup_pending = 0;
    windup_since_turn = 0;
    windup_pinned = '{0, 0};
    windup_recoveries = '{0, 0};
    windup_moves = 0;
  endtask

  // act_cmd is loaded at stage 9, so after edge n it holds the command of the cycle captured
  // at edge n - 8
  task automatic windup_check(input int n);
    int m;
    int error;
    int command;
    m = n - (COMMAND_STAGE - 1);
    if (m < 0 || m >= edge_count || !car_command[m]) return;
    error = car_error[m];
    command = int'(signed'(act_cmd));

    if (windup_have_last) begin
      // first reversed error after a command at either limit
      if (windup_last_command == COMMAND_HIGH && windup_last_error > 0 && error < 0) begin
        windup_pending = 1;
        windup_since_turn = 0;
      end
      if (windup_last_command == COMMAND_LOW && windup_last_error < 0 && error > 0) begin
        windup_pending = -1;
        windup_since_turn = 0;
      end

      if (windup_pending != 0) begin
        windup_since_turn = windup_since_turn + 1;
        if ((windup_pending > 0 && command != COMMAND_HIGH) || (windup_pending < 0 && command != COMMAND_LOW)) begin
          windup_recoveries[windup_pending > 0 ? 0 : 1] += 1;
          $display("windup: act_cmd left %0d at edge %0d, %0d valid command(s) after the error reversed",
                   windup_last_command, n, windup_since_turn);
          windup_pending = 0;
        end else if (windup_since_turn >= RECOVERY_COMMANDS) begin
          fail($sformatf("windup edge %0d: act_cmd still %0d after %0d valid command(s) with error %0d, expected to leave the limit within %0d",
                         n, command, windup_since_turn, error, RECOVERY_COMMANDS));
        end
      end else begin
        // while the error keeps its sign the command moves on until the end of the range
        if (error < 0 && windup_last_error < 0 && windup_last_command != COMMAND_LOW) begin
          if (command >= windup_last_command)
            fail($sformatf("windup edge %0d: act_cmd %0d after %0d with error %0d, expected it to keep falling",
                           n, command, windup_last_command, error));
          windup_moves = windup_moves + 1;
        end
        if (error > 0 && windup_last_error > 0 && windup_last_command != COMMAND_HIGH) begin
          if (command <= windup_last_command)
            fail($sformatf("windup edge %0d: act_cmd %0d after %0d with error %0d, expected it to keep rising",
                           n, command, windup_last_command, error));
          windup_moves = windup_moves + 1;
        end
      end
    end

    if (command == COMMAND_HIGH && error > 0) windup_pinned[0] += 1;
    if (command == COMMAND_LOW && error < 0) windup_pinned[1] += 1;
    windup_last_command = command;
    windup_last_error = error;
    windup_have_last = 1'b1;
  endtask

  task automatic windup_finish();
    if (windup_pending != 0) fail("windup: the stimulus ended before act_cmd left the limit");
    if (windup_pinned[0] < 100 || windup_pinned[1] < 100 || windup_recoveries[0] != 1 || windup_recoveries[1] != 1)
      fail($sformatf("windup: %0d and %0d commands pinned high and low, %0d and %0d recoveries; the case does not exercise the hold",
                     windup_pinned[0], windup_pinned[1], windup_recoveries[0], windup_recoveries[1]));
    $display("windup: %0d and %0d commands pinned high and low, %0d commands moving with the error",
             windup_pinned[0], windup_pinned[1], windup_moves);
  endtask

  // Marker polarity and lane (polarity case)
  //
  // sent.hex lists the transmitted symbols, one a line: [10] last symbol of a marker,
  // [9] channel inverted (the loop at 180 degrees), [8] bit, [5:0] amplitude, and 16'h8000 at
  // the end. Every marker is sent normal, so it is received inverted exactly when the
  // channel is. The midpoint samples are zero at every sign change, so the timing error is
  // zero and P keeps its reset value. Lane k then reads window position 2k - 2, and
  // transmitted symbol j (sample 2j) comes out as symbol j + 1 after reset. Symbol 0 is the
  // zero history.
  localparam int MAX_SYMBOLS = 1 << 14;

  logic [15:0] sent [MAX_SYMBOLS];
  int symbol_count;
  int symbol_value [MAX_SYMBOLS];
  bit symbol_inverted [MAX_SYMBOLS];
  int marker_count;
  int polarity_cycle;
  int polarity_markers;
  bit polarity_status;

  task automatic polarity_prepare();
    int descriptor;
    bit inverted;
    int received;
    foreach (sent[n]) sent[n] = '1;
    descriptor = $fopen("tests/cases/polarity/sent.hex", "r");
    if (descriptor == 0) fail("cannot open tests/cases/polarity/sent.hex");
    $fclose(descriptor);
    $readmemh("tests/cases/polarity/sent.hex", sent);

    symbol_count = -1;
    for (int j = 0; j < MAX_SYMBOLS - 1; j++)
      if (sent[j] == 16'h8000) begin
        symbol_count = j;
        break;
      end
    if (symbol_count < 64) fail("sent.hex has no end line after a marker's worth of symbols");

    // old polarity up to and including the marker's last symbol, the new one after it
    inverted = 1'b0;
    marker_count = 0;
    symbol_value[0] = 0;
    symbol_inverted[0] = 1'b0;
    for (int j = 0; j < symbol_count; j++) begin
      received = sent[j][8] ? -int'(sent[j][5:0]) : int'(sent[j][5:0]);
      if (sent[j][9]) received = -received;
      symbol_value[j + 1] = inverted ? -received : received;
      symbol_inverted[j + 1] = inverted;
      if (sent[j][10]) begin
        inverted = sent[j][9];
        marker_count = marker_count + 1;
      end
    end
    polarity_cycle = 0;
    polarity_markers = 0;
    polarity_status = 1'b0;
    $display("polarity: %0d symbols sent, %0d markers", symbol_count, marker_count);
  endtask

  function automatic string corrected(input int value, input int j);
    int data_sign;
    data_sign = sent[j][8] ? -1 : 1;
    if (value * data_sign > 0) return "the transmitted sign";
    return "the inverted sign";
  endfunction

  task automatic polarity_check(input int n);
    int first;
    int symbol;
    int value;
    int want;
    bit marker;
    int marker_lane;
    bit marker_inverted;

    if (!stimulus[n < edge_count ? n : edge_count - 1][97]) begin
      polarity_cycle = 0;
      polarity_status = 1'b0;
      return;
    end

    if (sym_valid !== 1'b1) begin
      if (sym_mark !== 1'b0) fail($sformatf("polarity edge %0d: sym_mark without sym_valid", n));
      if (sym_mark_inv !== polarity_status)
        fail($sformatf("polarity edge %0d: sym_mark_inv %b, expected %b from the last marker",
                       n, sym_mark_inv, polarity_status));
      return;
    end

    // marker ending in this output cycle
    first = 4 * polarity_cycle;
    marker = 1'b0;
    marker_lane = 0;
    marker_inverted = 1'b0;
    for (int k = 0; k < 4; k++)
      if (first + k >= 1 && first + k <= symbol_count && sent[first + k - 1][10]) begin
        marker = 1'b1;
        marker_lane = k;
        marker_inverted = sent[first + k - 1][9];
      end
    if (sym_mark !== marker)
      fail($sformatf("polarity edge %0d, output cycle %0d: sym_mark %b, expected %b", n, polarity_cycle, sym_mark, marker));
    if (marker) begin
      if (sym_mark_lane !== 2'(marker_lane))
        fail($sformatf("polarity edge %0d: sym_mark_lane %0d, but the marker's last symbol was sent in lane %0d",
                       n, sym_mark_lane, marker_lane));
      if (sym_mark_inv !== marker_inverted)
        fail($sformatf("polarity edge %0d: sym_mark_inv %b for a marker received %s", n, sym_mark_inv,
                       marker_inverted ? "inverted" : "normal"));
      polarity_status = marker_inverted;
      polarity_markers = polarity_markers + 1;
    end
    if (sym_mark_inv !== polarity_status)
      fail($sformatf("polarity edge %0d: sym_mark_inv %b, expected %b from the last marker",
                     n, sym_mark_inv, polarity_status));

    for (int k = 0; k < 4; k++) begin
      symbol = first + k;
      if (symbol > symbol_count) continue;
      value = int'(signed'(sym_data[6*k+:6]));
      want = symbol_value[symbol];
      if (value == want) continue;
      if (symbol == 0)
        fail($sformatf("polarity edge %0d: lane 0 of the first output cycle is %0d, expected 0", n, value));
      if (marker && k > marker_lane)
        fail($sformatf("polarity edge %0d: lane %0d after the marker in lane %0d is %0d with %s, expected %0d, corrected with the new polarity",
                       n, k, marker_lane, value, corrected(value, symbol - 1), want));
      if (marker)
        fail($sformatf("polarity edge %0d: lane %0d up to the marker in lane %0d is %0d, expected %0d with the old polarity",
                       n, k, marker_lane, value, want));
      fail($sformatf("polarity edge %0d, symbol %0d (lane %0d): %0d with %s, expected %0d (%s polarity)",
                     n, symbol, k, value, corrected(value, symbol - 1), want,
                     symbol_inverted[symbol] ? "inverted" : "normal"));
    end
    polarity_cycle = polarity_cycle + 1;
  endtask

  task automatic polarity_finish();
    if (polarity_markers != marker_count || 4 * polarity_cycle < symbol_count)
      fail($sformatf("polarity: %0d of %0d markers and %0d of %0d symbols seen", polarity_markers, marker_count,
                     4 * polarity_cycle - 1, symbol_count));
    $display("polarity: %0d markers and %0d symbols checked against the transmitted data", polarity_markers,
             symbol_count);
  endtask

  task automatic play_case(input string name);
    int sample7_edge;
    int latency;
    int latency_expected;
    logic [15:0] command_before;
    longint lock_edge;
    longint last_valid_edge;
    longint valid_cycles;
    longint valid_cycles_at_last;
    int descriptor;
    logic [51:0] seen;
    logic [51:0] wanted;
    int repeats_seen;
    int drops_seen;

    // each case counts edges from its own start, so that a run can play several in turn
    clk_edge = -1;
    transfers_done = 1'b0;
    stimulus_done = 1'b0;
    rst_n_released = 1'b0;
    rst_n_low_pclk_edges = 0;
    reset_read_done = 1'b0;
    presetn_pulse_done = 1'b0;
    load_case(name);

    sample7_edge = -1;
    latency = -1;
    if (name == "latency") begin
      descriptor = $fopen("tests/cases/latency/latency.txt", "r");
      if (descriptor == 0) fail("cannot open tests/cases/latency/latency.txt");
      if ($fscanf(descriptor, "%d", latency_expected) != 1) fail("latency.txt holds no number");
      $fclose(descriptor);
      sample7_edge = find_sample7_change();
      if (sample7_edge < 0) fail("latency case has no cycle in which only sample 7 of smp_q changes");
      $display("latency: only sample 7 of smp_q changes at capture edge %0d", sample7_edge);
    end
    if (name == "windup") windup_prepare();
    if (name == "polarity") polarity_prepare();
    lock_edge = -1;
    last_valid_edge = -1;
    valid_cycles = 0;
    valid_cycles_at_last = 0;
    repeats_seen = 0;
    drops_seen = 0;

    // Watchdog
    fork
      begin
        #((real'(edge_count) + 20000.0) * period_ns + real'(transfer_count) * 80.0 * PCLK_PERIOD + 10000.0);
        fail($sformatf("watchdog: %s did not finish, %0d of %0d edges played, %0d of %0d APB transfers ended",
                       name, clk_edge, edge_count, transfer_index, transfer_count));
      end
    join_none

    fork
      play_transfers();
    join_none

    #1;
    drive_line(stimulus[0]);
    for (int n = 0; ; n++) begin
      @(negedge clk);

      // outputs of edge n
      wanted = n < edge_count ? expected[n] : expected[edge_count - 1];
      if (name == "windup") windup_check(n);
      if (name == "polarity") polarity_check(n);
      seen = output_word();
      if (seen !== wanted)
        fail($sformatf("case %s edge %0d: expected %s; seen %s", name, n, output_text(wanted), output_text(seen)));

      // slip flags, never both and only in a valid output cycle
      if (sym_slip === 2'b11 || (sym_valid !== 1'b1 && sym_slip !== 2'b00))
        fail($sformatf("case %s edge %0d: sym_slip %b with sym_valid %b", name, n, sym_slip, sym_valid));
      if (sym_valid === 1'b1 && sym_slip === 2'b01) repeats_seen = repeats_seen + 1;
      if (sym_valid === 1'b1 && sym_slip === 2'b10) drops_seen = drops_seen + 1;

      // latency counts the sample 7 capture edge as 1
      if (name == "latency" && sample7_edge >= 0) begin
        if (n == sample7_edge - 1) command_before = act_cmd;
        if (n >= sample7_edge && latency < 0 && act_cmd !== command_before) latency = n - sample7_edge + 1;
      end

      // throughput from the first marker after reset (lock) to the last valid output
      if (name == "workload" && n < edge_count) begin
        if (stimulus[n][97] == 1'b0) lock_edge = -1;
        else if (lock_edge < 0 && sym_mark === 1'b1) begin
          lock_edge = n;
          valid_cycles = 0;
        end
        if (lock_edge >= 0 && sym_valid === 1'b1) begin
          valid_cycles = valid_cycles + 1;
          last_valid_edge = n;
          valid_cycles_at_last = valid_cycles;
        end
      end

      // inputs of edge n + 1
      if (n + 1 < edge_count) begin
        if (stimulus[n + 1][97] && !stimulus[n][97]) rst_n_released = 1'b1;
        drive_line(stimulus[n + 1]);
      end else begin
        stimulus_done = 1'b1;
        rst_n = stimulus[edge_count - 1][97];
        smp_valid = 1'b0;
        smp_q = stimulus[edge_count - 1][95:48];
        smp_i = stimulus[edge_count - 1][47:0];
      end

      if (n >= edge_count + 16 && transfers_done) break;
    end

    if (name == "marker" && !presetn_pulse_done)
      fail("marker: no free APB slot in traffic for the presetn pulse");
    if (name == "reset_clk" && release_reads == 0)
      fail("reset_clk: no rst_n release left a free APB slot for a first-cycle read");
    if (name == "marker") $display("marker: presetn pulsed at edge %0d", presetn_pulse_edge);
    if (name == "reset_clk")
      $display("reset_clk: %0d reads during rst_n, %0d reads in the first pclk cycle after release",
               reset_reads, release_reads);

    if (name == "windup") windup_finish();
    if (name == "polarity") polarity_finish();

    // this case's watchdog
    disable fork;

    if (name == "latency") begin
      if (latency < 0) fail("latency: act_cmd never changed after the sample 7 change");
      $display("FIGURE latency_cycles %0d", latency);
      if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d edges is over the limit of %0d", latency, LATENCY_LIMIT));
      if (latency != latency_expected)
        fail($sformatf("latency %0d edges differs from latency.txt (%0d)", latency, latency_expected));
    end

    // Drift runs the phase past both ends of its range, so both kinds must reach the port.
    if (name == "drift") begin
      $display("drift: sym_slip shows %0d repeated and %0d dropped symbols", repeats_seen, drops_seen);
      if (repeats_seen == 0 || drops_seen == 0) fail("a kind of slip never reached sym_slip");
    end

    if (name == "workload") begin
      if (lock_edge < 0 || last_valid_edge < lock_edge) fail("workload: no marker, so no lock point");
      $display("workload: lock at edge %0d (first marker), traffic ends at edge %0d", lock_edge, last_valid_edge);
      $display("FIGURE symbols_per_cycle %0.4f",
               4.0 * real'(valid_cycles_at_last) / real'(last_valid_edge - lock_edge + 1));
    end
  endtask

  // Long cases (count_carry)
  //
  // segments.hex holds runs of equal edges, one a line: [183:152] the number of edges, [151:52]
  // a stim.hex line and [51:0] an expect.hex word. A stim line with bit 99 set ends it. The
  // outputs are checked at every edge and apb.hex is played as in the other cases.
  localparam int MAX_SEGMENTS = 1 << 12;

  logic [183:0] segments [MAX_SEGMENTS];

  task automatic play_segments(input string name);
    string folder;
    int descriptor;
    int segment_count;
    int segment;
    longint total;
    longint held;
    longint left;
    logic [51:0] wanted;
    logic [51:0] seen;

    // load
    folder = {"tests/cases/", name, "/"};
    foreach (segments[n]) segments[n] = '0;
    foreach (transfers[n]) transfers[n] = '1;
    descriptor = $fopen({folder, "segments.hex"}, "r");
    if (descriptor == 0) fail({"cannot open ", folder, "segments.hex"});
    $fclose(descriptor);
    descriptor = $fopen({folder, "apb.hex"}, "r");
    if (descriptor == 0) fail({"cannot open ", folder, "apb.hex"});
    $fclose(descriptor);
    $readmemh({folder, "segments.hex"}, segments);
    $readmemh({folder, "apb.hex"}, transfers);

    segment_count = -1;
    total = 0;
    for (int n = 0; n < MAX_SEGMENTS; n++) begin
      if (segments[n][151]) begin
        segment_count = n;
        break;
      end
      if (segments[n][183:152] == '0 || segments[n][150] || segments[n][51:47] != 5'b00000)
        fail($sformatf("segments.hex line %0d is malformed", n));
      total = total + longint'(segments[n][183:152]);
    end
    if (segment_count < 1) fail("segments.hex has no end line");
    held = 0;
    for (int n = 0; n < segment_count && held < 4; n++) begin
      if (segments[n][149]) fail("segments.hex does not hold rst_n low for the first four edges");
      held = held + longint'(segments[n][183:152]);
    end

    transfer_count = -1;
    for (int n = 0; n < MAX_TRANSFERS; n++) begin
      if (transfers[n][63:60] == 4'hF) begin
        transfer_count = n;
        break;
      end
      if (!(transfers[n][63:60] inside {4'h1, 4'h2, 4'h3}))
        fail($sformatf("apb.hex line %0d has kind %0h", n, transfers[n][63:60]));
    end
    if (transfer_count < 0) fail("apb.hex has no end line");
    $display("%s: %0d edges in %0d segments, %0d APB transfers", name, total, segment_count, transfer_count);

    clk_edge = -1;
    transfers_done = 1'b0;
    stimulus_done = 1'b0;
    rst_n_released = 1'b0;
    rst_n_low_pclk_edges = 0;
    reset_read_done = 1'b0;
    presetn_pulse_done = 1'b0;

    // Watchdog
    fork
      begin
        #((real'(total) + 20000.0) * period_ns + real'(transfer_count) * 80.0 * PCLK_PERIOD + 10000.0);
        fail($sformatf("watchdog: %s did not finish, %0d of %0d edges played, %0d of %0d APB transfers ended",
                       name, clk_edge, total, transfer_index, transfer_count));
      end
    join_none

    fork
      play_transfers();
    join_none

    segment = 0;
    left = longint'(segments[0][183:152]);
    wanted = segments[0][51:0];
    #1;
    drive_line(segments[0][151:52]);
    for (longint n = 0; ; n++) begin
      @(negedge clk);

      // outputs of edge n
      seen = output_word();
      if (seen !== wanted)
        fail($sformatf("case %s edge %0d: expected %s; seen %s", name, n, output_text(wanted), output_text(seen)));

      // inputs of edge n + 1, the end line's after the last segment
      if (segment < segment_count) begin
        left = left - 1;
        if (left == 0) begin
          segment = segment + 1;
          drive_line(segments[segment][151:52]);
          if (segment < segment_count) begin
            left = longint'(segments[segment][183:152]);
            wanted = segments[segment][51:0];
          end else begin
            stimulus_done = 1'b1;
          end
        end
      end

      if (n >= total + 16 && transfers_done) break;
    end

    // this case's watchdog
    disable fork;
  endtask

  // Directed reset runs

  // With all-zero samples every interpolant is 0, both loops stay at rest and every
  // hard decision is 0, so each lane's marker distance is the marker's weight (29).
  // Outputs are therefore known exactly: symbols 0, act_cmd 0, and with a threshold
  // of 31 a normal-polarity marker in lane 0 on every valid output cycle.
  localparam logic [31:0] TAG_LOW_ZERO = 32'h0000_801D;

  bit zero_check;
  bit traffic;
  bit marks_expected;
  int marks_seen;
  logic [8:0] valid_history;
  logic [31:0] shadow [RW_COUNT];

  // The pclk half resets at once when presetn falls, so it never answers
  // a transfer while presetn is low.
  always @(negedge pclk) begin
    #0.2;
    if (presetn === 1'b0 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0))
      fail($sformatf("presetn low at %0.1f ns: apb_pready %b apb_pslverr %b apb_prdata 0x%08h, expected all zero",
                     $realtime, apb_pready, apb_pslverr, apb_prdata));
  end

  always @(posedge clk) valid_history <= rst_n ? {valid_history[7:0], smp_valid} : '0;

  always @(negedge clk) begin
    if (zero_check) begin
      smp_valid = traffic;
      if (act_cmd !== '0 || sym_data !== '0 || sym_slip !== '0 || sym_mark_lane !== '0 || sym_mark_inv !== 1'b0
          || sym_valid !== valid_history[8] || sym_mark !== (valid_history[8] && marks_expected))
        fail($sformatf("zero samples, edge %0d: expected act_cmd 0000 sym_valid %b sym_mark %b, symbols 0; seen %s",
                       clk_edge, valid_history[8], valid_history[8] && marks_expected, output_text(output_word())));
      if (sym_mark === 1'b1) marks_seen = marks_seen + 1;
    end
  end

  task automatic directed_start();
    valid_history = '0;
    traffic = 1'b0;
    marks_expected = 1'b0;
    #1;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    zero_check = 1'b1;
    wait (bus_ready);
    repeat (2) @(posedge pclk);
    for (int slot = 0; slot < RW_COUNT; slot++) shadow[slot] = rw_default(slot);
  endtask

  task automatic check_slot(input int slot, input string label);
    apb_check(1'b0, rw_address(slot), shadow[slot], 1'b0, label);
  endtask

  task automatic check_all_slots(input string label);
    for (int slot = 0; slot < RW_COUNT; slot++) begin
      @(posedge pclk);
      check_slot(slot, label);
    end
  endtask

  task automatic write_slot(input int slot, input logic [31:0] value, input string label);
    apb_check(1'b1, rw_address(slot), value, 1'b0, label);
    shadow[slot] = value;
  endtask

  // Clean rst_n pulse with the bus idle, leaving configuration at its defaults
  task automatic clk_domain_reset();
    #1;
    rst_n = 1'b0;
    marks_expected = 1'b0;
    marks_seen = 0;
    #100;
    rst_n = 1'b1;
    for (int slot = 0; slot < RW_COUNT; slot++) shadow[slot] = rw_default(slot);
    @(posedge pclk);
  endtask

  // Normal handshake length, so that the sweeps cover all of it
  task automatic measure_handshake(output int cycles);
    logic [31:0] read_data;
    logic error;
    bit aborted;
    @(posedge pclk);
    apb_access(1'b0, ADDR_ID, 32'h0, read_data, error, cycles, aborted);
    if (error !== 1'b0 || read_data !== ID_VALUE) fail("ID read before the sweeps failed");
    $display("%s: an idle read takes %0d pclk cycles", test_name, cycles);
  endtask

  // rst_n held with reads and writes in flight, then an access right after release
  task automatic rst_n_hold(input int delay_cycles, input real hold_ns);
    logic [31:0] read_data;
    logic error;
    int cycles;
    bit aborted;
    realtime asserted_at;
    string label;

    label = $sformatf("rst_n held, read %0d pclk cycles after it falls", delay_cycles);
    write_slot(MARK_THRESH_SLOT, 32'h0000_000C, label);
    @(posedge pclk);
    write_slot(0, 32'h0000_0A03, label);

    @(posedge pclk);
    #17;
    rst_n = 1'b0;
    asserted_at = $realtime;
    marks_expected = 1'b0;
    for (int slot = 0; slot < RW_COUNT; slot++) shadow[slot] = rw_default(slot);
    repeat (delay_cycles + 1) @(posedge pclk);
    apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, error, cycles, aborted);
    if (error !== 1'b1 || read_data !== '0 || cycles > RESET_FALL_END_CYCLES)
      fail($sformatf("%s: ended after %0d pclk cycles with pslverr %b and data 0x%08h, expected pslverr within %0d and 0",
                     label, cycles, error, read_data, RESET_FALL_END_CYCLES));

    // accesses spread over the hold
    for (int access = 0; ; access++) begin
      #(real'(1000 + 37 * access));
      if ($realtime - asserted_at > hold_ns - 300.0) break;
      @(posedge pclk);
      case (access % 4)
        0: apb_access(1'b0, ADDR_ID, 32'h0, read_data, error, cycles, aborted);
        1: apb_access(1'b1, ADDR_MARK_THRESH, 32'h1F, read_data, error, cycles, aborted);
        2: apb_access(1'b0, ADDR_TAG_DATA0, 32'h0, read_data, error, cycles, aborted);
        default: apb_access(1'b1, ADDR_CAR_GAIN, 32'h0F0F, read_data, error, cycles, aborted);
      endcase
      if (error !== 1'b1 || read_data !== '0 || cycles > RESET_END_CYCLES)
        fail($sformatf("rst_n held: access %0d ended after %0d pclk cycles with pslverr %b and data 0x%08h, expected pslverr within %0d and 0",
                       access, cycles, error, read_data, RESET_END_CYCLES));
    end

    // release at a phase that moves with each call
    while ($realtime - asserted_at < hold_ns) @(posedge pclk);
    #(real'(2 + 5 * delay_cycles));
    rst_n = 1'b1;
    @(posedge pclk);
    label = $sformatf("first pclk cycle after rst_n rises (hold %0d)", delay_cycles);
    if (delay_cycles % 2 == 0) begin
      write_slot(MARK_THRESH_SLOT, 32'h0000_0015, label);
    end else begin
      check_slot(2, label);
    end
    check_all_slots({label, ", register check"});
  endtask

  // A register other than CAR_LIM_HI, turning with the trial
  function automatic int other_slot(input int trial);
    int slot;
    slot = trial % (RW_COUNT - 1);
    if (slot >= CAR_LIM_HI_SLOT) slot = slot + 1;
    return slot;
  endfunction

  // One rst_n fall stepped across a write or a read handshake
  task automatic rst_n_step(input bit write, input int offset_ns);
    logic [31:0] read_data;
    logic [31:0] value;
    logic error;
    int cycles;
    bit aborted;
    realtime started_at;
    realtime ended_at;
    string label;

    label = $sformatf("rst_n falling %0d ns into a %s", offset_ns, direction(write));
    value = 32'h0010_0000 + 32'(offset_ns * 257);
    if (!write) begin
      @(posedge pclk);
      write_slot(CAR_LIM_HI_SLOT, value, label);
    end

    // the transfer starts one pclk period after this edge
    @(posedge pclk);
    fork
      begin
        @(posedge pclk);
        started_at = $realtime;
        apb_access(write, ADDR_CAR_LIM_HI, value, read_data, error, cycles, aborted);
        ended_at = $realtime;
      end
      begin
        #(PCLK_PERIOD + real'(offset_ns));
        rst_n = 1'b0;
      end
    join
    if (!write && error === 1'b0 && read_data !== value)
      fail($sformatf("%s: OKAY read returned 0x%08h, expected 0x%08h", label, read_data, value));
    if (!write && error === 1'b1 && read_data !== '0)
      fail($sformatf("%s: read ended with pslverr and data 0x%08h, expected 0", label, read_data));
    if (ended_at - started_at > real'(offset_ns) + real'(RESET_FALL_END_CYCLES) * PCLK_PERIOD)
      fail($sformatf("%s: transfer ended %0.1f ns after the fall, expected within %0d pclk cycles",
                     label, ended_at - started_at - real'(offset_ns), RESET_FALL_END_CYCLES));

    #(150.0 + real'(offset_ns % 20));
    rst_n = 1'b1;
    for (int slot = 0; slot < RW_COUNT; slot++) shadow[slot] = rw_default(slot);
    @(posedge pclk);
    check_slot(CAR_LIM_HI_SLOT, {label, ", first pclk cycle after release"});
    @(posedge pclk);
    check_slot(other_slot(offset_ns + 21), label);
  endtask

  task automatic run_rst_n_apb();
    int handshake;
    directed_start();
    measure_handshake(handshake);

    for (int delay_cycles = 0; delay_cycles < 4; delay_cycles++) rst_n_hold(delay_cycles, 100000.0);

    for (int offset = -3; offset <= (handshake + 4) * 20; offset++) rst_n_step(1'b1, offset);
    for (int offset = -3; offset <= (handshake + 4) * 20; offset++) rst_n_step(1'b0, offset);
    check_all_slots("after the rst_n sweeps");
  endtask

  // presetn pulse that also abandons the transfer in flight
  task automatic presetn_pulse_at(input real offset_ns);
    #(offset_ns);
    presetn = 1'b0;
    apb_abort = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic presetn_release(input int phase_ns);
    repeat (2) @(posedge pclk);
    #(real'(phase_ns));
    presetn = 1'b1;
    apb_abort = 1'b0;
    @(posedge pclk);
  endtask

  // One presetn fall stepped across a write or a read handshake
  task automatic presetn_step(input bit write, input int offset_ns, input int trial);
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic error;
    int cycles;
    bit aborted;
    string label;

    label = $sformatf("presetn falling %0d ns into a %s", offset_ns, direction(write));
    old_value = shadow[CAR_LIM_HI_SLOT];
    value = write ? (32'h0040_0000 | 32'(offset_ns * 4097)) : old_value;

    @(posedge pclk);
    fork
      begin
        @(posedge pclk);
        apb_access(write, ADDR_CAR_LIM_HI, value, read_data, error, cycles, aborted);
      end
      presetn_pulse_at(PCLK_PERIOD + real'(offset_ns));
    join
    if (!aborted) begin
      if (error !== 1'b0)
        fail($sformatf("%s: transfer ended with pslverr", label));
      if (!write && read_data !== value)
        fail($sformatf("%s: OKAY read returned 0x%08h, expected 0x%08h", label, read_data, value));
    end
    presetn_release(1 + trial % 19);

    // first pclk cycle after release
    if (write && aborted) begin
      apb_access(1'b0, ADDR_CAR_LIM_HI, 32'h0, read_data, error, cycles, aborted);
      if (error !== 1'b0 || aborted)
        fail($sformatf("%s: read in the first pclk cycle after release ended with pslverr", label));
      if (read_data !== old_value && read_data !== value)
        fail($sformatf("%s: CAR_LIM_HI reads 0x%08h, expected 0x%08h (not done) or 0x%08h (done)",
                       label, read_data, old_value, value));
      shadow[CAR_LIM_HI_SLOT] = read_data;
    end else begin
      if (write) shadow[CAR_LIM_HI_SLOT] = value;
      check_slot(CAR_LIM_HI_SLOT, {label, ", first pclk cycle after release"});
    end
    @(posedge pclk);
    check_slot(other_slot(trial), label);
  endtask

  // presetn while a tag pop waits on a tag every cycle
  task automatic pop_under_presetn(input int offset_ns, input bit drain_all);
    logic [31:0] read_data;
    logic error;
    int cycles;
    bit aborted;
    string label;
    logic [31:0] limit_value;
    int marks;

    label = $sformatf("presetn %0d ns into a waiting tag pop", offset_ns);
    limit_value = 32'h0050_0000 + 32'(offset_ns);
    clk_domain_reset();
    write_slot(MARK_THRESH_SLOT, 32'd31, label);
    marks_expected = 1'b1;
    @(negedge clk);
    traffic = 1'b1;
    repeat (24) @(posedge clk);

    @(posedge pclk);
    fork
      apb_access(1'b0, ADDR_TAG_DATA0, 32'h0, read_data, error, cycles, aborted);
      presetn_pulse_at(real'(offset_ns));
    join
    if (!aborted)
      fail($sformatf("%s: pop ended (pslverr %b, data 0x%08h) while a tag arrived every cycle", label, error, read_data));
    presetn_release(3);
    write_slot(CAR_LIM_HI_SLOT, limit_value, {label, ", write in the first pclk cycle after release"});
    repeat (10) @(posedge clk);
    @(negedge clk);
    traffic = 1'b0;
    repeat (20) @(posedge clk);
    marks = marks_seen;
    if (marks < 40 || marks > 250) fail($sformatf("%s: %0d markers, outside the planned stream", label, marks));

    @(posedge pclk);
    apb_check(1'b0, ADDR_STATUS, 32'(marks) << 8, 1'b0, {label, ", FIFO level"});
    @(posedge pclk);
    apb_check(1'b0, ADDR_TAG_DROPPED, 32'h0, 1'b0, label);
    @(posedge pclk);
    apb_check(1'b0, ADDR_MARK_COUNT, {16'(3 * marks), 16'(marks)}, 1'b0, label);
    @(posedge pclk);
    check_slot(CAR_LIM_HI_SLOT, {label, ", write after release"});
    @(posedge pclk);
    apb_check(1'b0, ADDR_TIM_PHASE, 32'h0002_0000, 1'b0, label);
    for (int entry = 0; entry < (drain_all ? marks : 2); entry++) begin
      @(posedge pclk);
      apb_check(1'b0, ADDR_TAG_DATA0, {16'(4 * entry), TAG_LOW_ZERO[15:0]}, 1'b0, $sformatf("%s, tag %0d", label, entry));
      @(posedge pclk);
      apb_check(1'b0, ADDR_TAG_DATA1, 32'h0, 1'b0, $sformatf("%s, tag %0d", label, entry));
    end
    if (drain_all) begin
      @(posedge pclk);
      apb_check(1'b0, ADDR_TAG_DATA0, 32'h0, 1'b1, {label, ", pop of the empty FIFO"});
      @(posedge pclk);
      apb_check(1'b0, ADDR_STATUS, 32'h0000_0010, 1'b0, {label, ", empty FIFO"});
    end
  endtask

  // Snapshot and trace run to the end with no APB access after the start and a
  // presetn pulse in between. The bridge keeps the CTRL write in its holding
  // registers all along, which must not start another capture.
  task automatic capture_across_presetn();
    string label;
    label = "snapshot and trace across presetn";
    clk_domain_reset();
    @(posedge pclk);
    apb_check(1'b1, ADDR_CTRL, 32'h3, 1'b0, label);
    @(negedge clk);
    traffic = 1'b1;
    repeat (100) @(posedge clk);
    @(posedge pclk);
    presetn_pulse_at(3.0);
    presetn_release(7);
    repeat (200) @(posedge clk);
    @(negedge clk);
    traffic = 1'b0;
    repeat (40) @(posedge clk);

    @(posedge pclk);
    apb_check(1'b0, ADDR_STATUS, 32'h0000_001A, 1'b0, {label, ", both frozen"});
    for (int entry = 0; entry < 2; entry++) begin
      @(posedge pclk);
      write_slot(5, 32'(255 * entry), label);
      @(posedge pclk);
      apb_check(1'b0, ADDR_SNAP_DATA0, 32'h0, 1'b0, label);
      @(posedge pclk);
      apb_check(1'b0, ADDR_SNAP_DATA1, 32'h0, 1'b0, label);
      @(posedge pclk);
      apb_check(1'b0, ADDR_SNAP_DATA2, 32'h0, 1'b0, label);
      shadow[5] = (shadow[5] + 1) % 256;
      @(posedge pclk);
      check_slot(5, {label, ", snapshot index after a read"});
      @(posedge pclk);
      write_slot(7, 32'(255 * entry), label);
      @(posedge pclk);
      apb_check(1'b0, ADDR_TRACE_DATA0, 32'h0, 1'b0, label);
      @(posedge pclk);
      apb_check(1'b0, ADDR_TRACE_DATA1, 32'h0, 1'b0, label);
      shadow[7] = (shadow[7] + 1) % 256;
      @(posedge pclk);
      check_slot(7, {label, ", trace index after a read"});
    end
  endtask

  task automatic run_presetn_apb();
    int handshake;
    directed_start();
    measure_handshake(handshake);

    for (int offset = 1; offset <= (handshake + 3) * 20; offset += 5)
      pop_under_presetn(offset, offset == 1);
    capture_across_presetn();

    clk_domain_reset();
    for (int slot = 0; slot < RW_COUNT; slot++) begin
      @(posedge pclk);
      write_slot(slot, rw_pattern(slot), "register setup");
    end
    for (int offset = -3; offset <= (handshake + 4) * 20; offset++) presetn_step(1'b1, offset, offset + 3);
    for (int offset = -3; offset <= (handshake + 4) * 20; offset++) presetn_step(1'b0, offset, offset + 3);
    check_all_slots("after the presetn sweeps");
  endtask

  // Run selection

  function automatic bit generated_case(input string name);
    case (name)
      "workload", "gaps", "drift", "ranging", "trace", "loop_limits", "marker", "snapshot", "reset_clk", "latency",
      "windup", "polarity", "count_carry":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  initial begin
    string run_list;
    string names [$];
    int first;

    apb_abort = 1'b0;
    zero_check = 1'b0;
    transfers_done = 1'b0;
    stimulus_done = 1'b0;
    rst_n_released = 1'b0;
    rst_n_low_pclk_edges = 0;
    reset_reads = 0;
    reset_read_done = 1'b0;
    release_reads = 0;
    presetn_pulse_done = 1'b0;
    marks_seen = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end

    // +test=A,B plays case A and then case B, each from its own reset
    run_list = test_name;
    first = 0;
    for (int n = 0; n <= run_list.len(); n++)
      if (n == run_list.len() || run_list[n] == ",") begin
        names.push_back(run_list.substr(first, n - 1));
        first = n + 1;
      end
    foreach (names[n])
      if (names.size() > 1 && !generated_case(names[n]))
        fail({"only generated cases can share a run: ", run_list});

    foreach (names[n]) begin
      test_name = names[n];
      if (test_name == "count_carry") begin
        play_segments(test_name);
        continue;
      end
      if (generated_case(test_name)) begin
        play_case(test_name);
        continue;
      end
      case (test_name)
        "rst_n_apb": begin
          fork
            begin
              #3ms;
              fail("watchdog: run did not finish within 3 ms");
            end
          join_none
          run_rst_n_apb();
        end
        "presetn_apb": begin
          fork
            begin
              #3ms;
              fail("watchdog: run did not finish within 3 ms");
            end
          join_none
          run_presetn_apb();
        end
        default: fail({"unknown test ", test_name});
      endcase
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
