// The twelve interpolators: on-time I and Q and midpoint I of four lanes. Each lane keeps its
// own copy of the NCO phase, which loads the same value as the phase register whenever a valid
// cycle enters stage 2, so the basepoint and fractional interval never cross the bank inside a
// timed cycle. At stage 2 every lane picks its taps from the window by basepoint and registers
// them next to its three interpolators.

module crx_interp_bank #(
  parameter int INTERP_ORDER = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  // Q has no midpoint interpolant, so it never reads slot -6, and order 1 never reads slot 7.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [83:0] window_i,
  input  logic [83:0] window_q,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        window_valid,
  // Only the basepoint and fractional interval are copied.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0] nco_phase_next,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] on_i,
  output logic [31:0] on_q,
  output logic [31:0] mid_i,
  output logic        y_valid,
  output logic [7:0]  y_phase
);

  localparam int TAPS = (INTERP_ORDER == 1) ? 2 : 4;
  localparam int DEPTH = (INTERP_ORDER == 3) ? 4 : 3;

  // valid of stages 2 to 5
  logic [DEPTH:0] valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-1:0], window_valid};
    end
  end

  assign y_valid = valid[DEPTH];

  function automatic logic [5:0] select(input logic [23:0] choices, input logic [1:0] base);
    case (base)
      2'd0: return choices[5:0];
      2'd1: return choices[11:6];
      2'd2: return choices[17:12];
      default: return choices[23:18];
    endcase
  endfunction

  logic [1:0] base_2;
  logic [5:0] mu_top_2;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic              lane_clk;
    logic [9:0]        phase;
    logic [1:0]        base;
    logic [6*TAPS-1:0] on_i_taps;
    logic [6*TAPS-1:0] on_q_taps;
    logic [6*TAPS-1:0] mid_i_taps;
    logic [6*TAPS-1:0] on_i_taps_2;
    logic [6*TAPS-1:0] on_q_taps_2;
    logic [6*TAPS-1:0] mid_i_taps_2;
    logic [7:0]        mu_2;

    crx_clock_gate u_gate (
      .clk(clk),
      .reset_n(reset_n),
      .enable(window_valid),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    assign base = phase[9:8];

    // tap selection
    // Window slot ON holds the on-time interpolant's first tap for basepoint -4, and each step
    // of the basepoint moves every tap one slot up.
    for (genvar tap = 0; tap < TAPS; tap++) begin : taps
      localparam int ON = 2 * lane + tap + 3 - TAPS / 2;

      assign on_i_taps[6*tap+:6] = select(window_i[6*ON+:24], base);
      assign on_q_taps[6*tap+:6] = select(window_q[6*ON+:24], base);
      assign mid_i_taps[6*tap+:6] = select(window_i[6*(ON-1)+:24], base);
    end

    // stage 2 and phase copy
    always_ff @(posedge lane_clk or negedge reset_n) begin
      if (!reset_n) begin
        phase <= 10'h200;
        on_i_taps_2 <= '0;
        on_q_taps_2 <= '0;
        mid_i_taps_2 <= '0;
        mu_2 <= '0;
      end else begin
        phase <= nco_phase_next[17:8];
        on_i_taps_2 <= on_i_taps;
        on_q_taps_2 <= on_q_taps;
        mid_i_taps_2 <= mid_i_taps;
        mu_2 <= phase[7:0];
      end
    end

    if (lane == 0) begin : phase_source
      always_ff @(posedge lane_clk or negedge reset_n) begin
        if (!reset_n) begin
          base_2 <= '0;
        end else begin
          base_2 <= base;
        end
      end

      assign mu_top_2 = mu_2[7:2];
    end

    // interpolators
    crx_interp #(
      .INTERP_ORDER(INTERP_ORDER)
    ) u_on_i (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .stage_valid(valid[DEPTH-1:0]),
      .taps(on_i_taps_2),
      .mu(mu_2),
      .y(on_i[8*lane+:8])
    );

    crx_interp #(
      .INTERP_ORDER(INTERP_ORDER)
    ) u_on_q (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .stage_valid(valid[DEPTH-1:0]),
      .taps(on_q_taps_2),
      .mu(mu_2),
      .y(on_q[8*lane+:8])
    );

    crx_interp #(
      .INTERP_ORDER(INTERP_ORDER)
    ) u_mid_i (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .stage_valid(valid[DEPTH-1:0]),
      .taps(mid_i_taps_2),
      .mu(mu_2),
      .y(mid_i[8*lane+:8])
    );
  end

  // phase of the cycle, carried beside the interpolants for the ranging tag
  logic [7:0] phase_pipe [DEPTH];

  for (genvar s = 0; s < DEPTH; s++) begin : phase_stages
    logic       stage_clk;
    logic [7:0] phase_in;
    logic [7:0] phase;

    crx_clock_gate u_gate (
      .clk(clk),
      .reset_n(reset_n),
      .enable(valid[s]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    if (s == 0) begin : first
      assign phase_in = {base_2, mu_top_2};
    end else begin : later
      assign phase_in = phase_pipe[s-1];
    end

    always_ff @(posedge stage_clk or negedge reset_n) begin
      if (!reset_n) begin
        phase <= '0;
      end else begin
        phase <= phase_in;
      end
    end

    assign phase_pipe[s] = phase;
  end

  assign y_phase = phase_pipe[DEPTH-1];

endmodule
