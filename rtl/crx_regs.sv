// Register file in the clk domain, served one access at a time by the bridge.
// Plain registers answer in the cycle the access is presented. Snapshot and
// trace reads, and tag pops once the FIFO has served them, wait two cycles
// for the registered SRAM data. An access that the bridge withdraws (its clk
// half was reset) is dropped wherever it stands.

module crx_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:2] access_address,
  // No register field lies above bit 27.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] access_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_error,

  output logic [3:0]  car_kp,
  output logic [3:0]  car_ki,
  output logic [27:0] car_lim_hi,
  output logic [27:0] car_lim_lo,
  output logic [3:0]  tim_kp,
  output logic [3:0]  tim_ki,
  output logic [4:0]  mark_threshold,

  input  logic [27:0] car_integ,
  input  logic [23:0] tim_integ,
  input  logic [17:0] nco_phase,
  input  logic [15:0] slips_repeat,
  input  logic [15:0] slips_drop,
  input  logic [15:0] markers_found,
  input  logic [15:0] extra_hits,

  output logic        snap_trigger,
  output logic        snap_read,
  output logic [7:0]  snap_index,
  input  logic [95:0] snap_data,
  input  logic        snap_capturing,
  input  logic        snap_frozen,

  output logic        trace_arm,
  output logic [7:0]  trace_decim,
  output logic        trace_read,
  output logic [7:0]  trace_index,
  input  logic [63:0] trace_data,
  input  logic        trace_armed,
  input  logic        trace_frozen,

  output logic        tag_pop,
  input  logic        tag_served,
  input  logic [63:0] tag_data,
  input  logic [8:0]  tag_level,
  input  logic        tag_empty,
  input  logic        tag_full,
  input  logic [15:0] tag_dropped
);

  // register map
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] CAR_GAIN    = 12'h010;
  localparam logic [11:0] CAR_LIM_HI  = 12'h014;
  localparam logic [11:0] CAR_LIM_LO  = 12'h018;
  localparam logic [11:0] CAR_INTEG   = 12'h01C;
  localparam logic [11:0] TIM_GAIN    = 12'h020;
  localparam logic [11:0] TIM_INTEG   = 12'h024;
  localparam logic [11:0] TIM_PHASE   = 12'h028;
  localparam logic [11:0] TIM_SLIPS   = 12'h02C;
  localparam logic [11:0] MARK_THRESH = 12'h030;
  localparam logic [11:0] MARK_COUNT  = 12'h034;
  localparam logic [11:0] TAG_DROPPED = 12'h038;
  localparam logic [11:0] TAG_DATA0   = 12'h040;
  localparam logic [11:0] TAG_DATA1   = 12'h044;
  localparam logic [11:0] SNAP_INDEX  = 12'h050;
  localparam logic [11:0] SNAP_DATA0  = 12'h054;
  localparam logic [11:0] SNAP_DATA1  = 12'h058;
  localparam logic [11:0] SNAP_DATA2  = 12'h05C;
  localparam logic [11:0] TRACE_CTRL  = 12'h060;
  localparam logic [11:0] TRACE_INDEX = 12'h064;
  localparam logic [11:0] TRACE_DATA0 = 12'h068;
  localparam logic [11:0] TRACE_DATA1 = 12'h06C;

  localparam logic [31:0] ID_VALUE = 32'h4352_5831;

  logic [11:0] offset;
  logic [31:0] register_value;
  logic        mapped;
  logic        writable;
  logic        snap_access;
  logic        trace_access;
  logic        pop_access;
  logic        refused;
  logic        fresh;
  logic        write_strobe;
  logic        pop_empty;
  logic        pop_started;
  logic [1:0]  memory_wait;
  logic        memory_done;
  logic [31:0] tag_high;
  logic        config_clk;
  logic        index_clk;
  logic        tag_high_clk;

  assign offset = {access_address, 2'b00};

  // decode and read values
  always_comb begin
    register_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    snap_access = 1'b0;
    trace_access = 1'b0;
    pop_access = 1'b0;
    case (offset)
      ID: register_value = ID_VALUE;
      CTRL: writable = 1'b1;
      STATUS: register_value = {15'd0, tag_level, 2'b00, tag_full, tag_empty, trace_frozen, trace_armed, snap_frozen, snap_capturing};
      CAR_GAIN: begin
        register_value = {20'd0, car_ki, 4'd0, car_kp};
        writable = 1'b1;
      end
      CAR_LIM_HI: begin
        register_value = {4'd0, car_lim_hi};
        writable = 1'b1;
      end
      CAR_LIM_LO: begin
        register_value = {4'd0, car_lim_lo};
        writable = 1'b1;
      end
      CAR_INTEG: register_value = {{4{car_integ[27]}}, car_integ};
      TIM_GAIN: begin
        register_value = {20'd0, tim_ki, 4'd0, tim_kp};
        writable = 1'b1;
      end
      TIM_INTEG: register_value = {{8{tim_integ[23]}}, tim_integ};
      TIM_PHASE: register_value = {14'd0, nco_phase};
      TIM_SLIPS: register_value = {slips_drop, slips_repeat};
      MARK_THRESH: begin
        register_value = {27'd0, mark_threshold};
        writable = 1'b1;
      end
      MARK_COUNT: register_value = {extra_hits, markers_found};
      TAG_DROPPED: register_value = {16'd0, tag_dropped};
      TAG_DATA0: begin
        register_value = tag_data[31:0];
        pop_access = 1'b1;
      end
      TAG_DATA1: register_value = tag_high;
      SNAP_INDEX: begin
        register_value = {24'd0, snap_index};
        writable = 1'b1;
      end
      SNAP_DATA0: begin
        register_value = snap_data[31:0];
        snap_access = 1'b1;
      end
      SNAP_DATA1: begin
        register_value = snap_data[63:32];
        snap_access = 1'b1;
      end
      SNAP_DATA2: begin
        register_value = snap_data[95:64];
        snap_access = 1'b1;
      end
      TRACE_CTRL: begin
        register_value = {24'd0, trace_decim};
        writable = 1'b1;
      end
      TRACE_INDEX: begin
        register_value = {24'd0, trace_index};
        writable = 1'b1;
      end
      TRACE_DATA0: begin
        register_value = trace_data[31:0];
        trace_access = 1'b1;
      end
      TRACE_DATA1: begin
        register_value = trace_data[63:32];
        trace_access = 1'b1;
      end
      default: mapped = 1'b0;
    endcase
  end

  // error cases
  assign refused = ~mapped | (access_write & ~writable) | (snap_access & snap_capturing) | (trace_access & trace_armed);

  // access sequencing
  assign fresh = access_valid & ~|memory_wait;
  assign write_strobe = fresh & access_write & ~refused;
  assign snap_read = fresh & snap_access & ~refused;
  assign trace_read = fresh & trace_access & ~refused;
  assign tag_pop = fresh & pop_access & ~refused;
  assign pop_empty = tag_pop & tag_served & tag_empty;
  assign pop_started = tag_pop & tag_served & ~tag_empty;
  assign memory_done = access_valid & memory_wait[1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_wait <= '0;
    end else begin
      memory_wait[0] <= snap_read | trace_read | pop_started;
      memory_wait[1] <= memory_wait[0] & access_valid;
    end
  end

  // A pop waiting for a write-free cycle is not done until the FIFO serves it.
  assign access_done = (fresh & (refused | ~(snap_access | trace_access | pop_access))) | pop_empty | memory_done;
  assign access_error = (fresh & refused) | pop_empty;
  assign access_read_data = (access_write | refused | pop_empty) ? '0 : register_value;

  // control strobes
  assign snap_trigger = write_strobe & (offset == CTRL) & access_write_data[0];
  assign trace_arm = write_strobe & (offset == CTRL) & access_write_data[1];

  // The configuration changes only on a register write, so it is clocked only then.
  crx_clock_gate u_config_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(write_strobe),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // configuration
  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      car_kp <= 4'd8;
      car_ki <= 4'd2;
      car_lim_hi <= 28'h7FF_FFFF;
      car_lim_lo <= 28'h800_0000;
      tim_kp <= 4'd12;
      tim_ki <= 4'd5;
      mark_threshold <= 5'd8;
      trace_decim <= '0;
    end else begin
      case (offset)
        CAR_GAIN: begin
          car_kp <= access_write_data[3:0];
          car_ki <= access_write_data[11:8];
        end
        CAR_LIM_HI: car_lim_hi <= access_write_data[27:0];
        CAR_LIM_LO: car_lim_lo <= access_write_data[27:0];
        TIM_GAIN: begin
          tim_kp <= access_write_data[3:0];
          tim_ki <= access_write_data[11:8];
        end
        MARK_THRESH: mark_threshold <= access_write_data[4:0];
        TRACE_CTRL: trace_decim <= access_write_data[7:0];
        default: ;
      endcase
    end
  end

  // The read indices change only on a write or at the end of a memory read,
  // so they are clocked only then.
  crx_clock_gate u_index_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(write_strobe | memory_done),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  // read indices, incremented after the last word of an entry
  always_ff @(posedge index_clk or negedge reset_n) begin
    if (!reset_n) begin
      snap_index <= '0;
      trace_index <= '0;
    end else begin
      if (write_strobe && offset == SNAP_INDEX) begin
        snap_index <= access_write_data[7:0];
      end else if (memory_done && offset == SNAP_DATA2) begin
        snap_index <= snap_index + 8'd1;
      end
      if (write_strobe && offset == TRACE_INDEX) begin
        trace_index <= access_write_data[7:0];
      end else if (memory_done && offset == TRACE_DATA1) begin
        trace_index <= trace_index + 8'd1;
      end
    end
  end

  // The upper half of a tag is taken only when its pop completes, so its
  // register is clocked only then.
  crx_clock_gate u_tag_high_gate (
    .clk(clk),
    .reset_n(reset_n),
    .enable(memory_done & pop_access),
    .test_enable(scan_en),
    .gated_clk(tag_high_clk)
  );

  // upper half of the popped tag
  always_ff @(posedge tag_high_clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_high <= '0;
    end else begin
      tag_high <= tag_data[63:32];
    end
  end

endmodule
