// Attached sync marker correlator. The last 67 hard decisions are kept, and each lane of the
// cycle is tested as the end of the 64-bit marker, in both polarities, by Hamming distance
// against the threshold. The distance is counted over stages 7 and 8, the best hit of the cycle
// is chosen at stage 8, and at stage 9 the ranging tag is formed with the symbol count.

module crx_marker (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        y_valid,
  // Only the decisions, the sign bits, are used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] on_i,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]  y_phase,
  input  logic [4:0]  threshold,
  output logic        mark_valid,
  output logic        mark_hit,
  output logic [1:0]  mark_lane,
  output logic        mark_inv,
  output logic [63:0] tag,
  output logic        tag_valid,
  output logic [15:0] markers_found,
  output logic [15:0] extra_hits
);

  localparam logic [63:0] MARKER = 64'h0347_76c7_2728_95b0;

  // threshold copy
  logic [4:0] threshold_copy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      threshold_copy <= '0;
    end else begin
      threshold_copy <= threshold;
    end
  end

  // valid of stages 6, 7 and 8
  logic valid_6;
  logic valid_7;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      valid_6 <= y_valid;
      valid_7 <= valid_6;
      mark_valid <= valid_7;
    end
  end

  // stage clocks
  logic clk_6;
  logic clk_7;
  logic clk_8;
  logic clk_9;
  logic hit_clk;

  crx_clock_gate u_gate_6 (
    .clk(clk),
    .reset_n(reset_n),
    .enable(y_valid),
    .test_enable(scan_en),
    .gated_clk(clk_6)
  );

  crx_clock_gate u_gate_7 (
    .clk(clk),
    .reset_n(reset_n),
    .enable(valid_6),
    .test_enable(scan_en),
    .gated_clk(clk_7)
  );

  crx_clock_gate u_gate_8 (
    .clk(clk),
    .reset_n(reset_n),
    .enable(valid_7),
    .test_enable(scan_en),
    .gated_clk(clk_8)
  );

  crx_clock_gate u_gate_9 (
    .clk(clk),
    .reset_n(reset_n),
    .enable(mark_valid),
    .test_enable(scan_en),
    .gated_clk(clk_9)
  );

  crx_clock_gate u_gate_hit (
    .clk(clk),
    .reset_n(reset_n),
    .enable(mark_valid & mark_hit),
    .test_enable(scan_en),
    .gated_clk(hit_clk)
  );

  // stage 6: decision history
  // Bit 0 is the newest decision, lane 3 of the last valid cycle, and a 1 stands for a
  // negative symbol.
  logic [66:0] history;
  logic [7:0]  phase_6;

  always_ff @(posedge clk_6 or negedge reset_n) begin
    if (!reset_n) begin
      history <= '0;
      phase_6 <= '0;
    end else begin
      history <= {history[62:0], on_i[7], on_i[15], on_i[23], on_i[31]};
      phase_6 <= y_phase;
    end
  end

  // stage 7: mismatches counted per half of the marker
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < 32; i++) begin
      total = total + 6'(bits[i]);
    end
    return total;
  endfunction

  logic [5:0] low_count [4];
  logic [5:0] high_count [4];
  logic [7:0] phase_7;

  for (genvar a = 0; a < 4; a++) begin : counts
    logic [63:0] mismatch;

    // Lane a's candidate ends 3 - a decisions before the newest one.
    assign mismatch = history[66-a:3-a] ^ MARKER;

    always_ff @(posedge clk_7 or negedge reset_n) begin
      if (!reset_n) begin
        low_count[a] <= '0;
        high_count[a] <= '0;
      end else begin
        low_count[a] <= count_ones(mismatch[31:0]);
        high_count[a] <= count_ones(mismatch[63:32]);
      end
    end
  end

  always_ff @(posedge clk_7 or negedge reset_n) begin
    if (!reset_n) begin
      phase_7 <= '0;
    end else begin
      phase_7 <= phase_6;
    end
  end

  // stage 8: distances, hits and the best lane
  // A distance above 32 is the inverted marker at 64 minus that distance. The key puts lanes
  // without a hit behind every hit, and the lowest key wins with ties to the lower lane.
  logic [3:0] hit;
  logic [3:0] inverted;
  logic [5:0] near [4];
  logic [6:0] key [4];

  for (genvar a = 0; a < 4; a++) begin : distances
    logic [6:0] distance;

    assign distance = 7'(low_count[a]) + 7'(high_count[a]);
    assign inverted[a] = (distance > 7'd32);
    assign near[a] = inverted[a] ? 6'(7'd64 - distance) : distance[5:0];
    assign hit[a] = (near[a] <= {1'b0, threshold_copy});
    assign key[a] = {~hit[a], near[a]};
  end

  logic       first_beats_second;
  logic       first_beats_third;
  logic       first_beats_fourth;
  logic       second_beats_third;
  logic       second_beats_fourth;
  logic       third_beats_fourth;
  logic [1:0] best;
  logic [2:0] hit_count;

  assign first_beats_second = (key[0] <= key[1]);
  assign first_beats_third = (key[0] <= key[2]);
  assign first_beats_fourth = (key[0] <= key[3]);
  assign second_beats_third = (key[1] <= key[2]);
  assign second_beats_fourth = (key[1] <= key[3]);
  assign third_beats_fourth = (key[2] <= key[3]);

  always_comb begin
    if (first_beats_second && first_beats_third && first_beats_fourth) begin
      best = 2'd0;
    end else if (second_beats_third && second_beats_fourth && !first_beats_second) begin
      best = 2'd1;
    end else if (third_beats_fourth && !first_beats_third && !second_beats_third) begin
      best = 2'd2;
    end else begin
      best = 2'd3;
    end
  end

  assign hit_count = 3'(hit[0]) + 3'(hit[1]) + 3'(hit[2]) + 3'(hit[3]);

  logic [4:0] mark_distance;
  logic [1:0] mark_extra;
  logic [7:0] phase_8;

  always_ff @(posedge clk_8 or negedge reset_n) begin
    if (!reset_n) begin
      mark_hit <= 1'b0;
      mark_lane <= '0;
      mark_inv <= 1'b0;
      mark_distance <= '0;
      mark_extra <= '0;
      phase_8 <= '0;
    end else begin
      mark_hit <= |hit;
      mark_lane <= best;
      mark_inv <= inverted[best];
      mark_distance <= near[best][4:0];
      mark_extra <= 2'(hit_count - 3'd1);
      phase_8 <= phase_7;
    end
  end

  // stage 9: symbol count and tag
  // Every valid cycle counts four symbols, so the 48-bit count keeps its two low bits at zero
  // and only the cycle count is stored.
  // The count is split into two halves, and the carry between them comes from
  // a register that knows one count ahead that the low half is all ones. The
  // 46-bit increment in one cycle missed the clock after routing.
  logic [45:0] cycle_count;
  logic [22:0] count_low;
  logic [22:0] count_high;
  logic        low_full;

  assign cycle_count = {count_high, count_low};

  always_ff @(posedge clk_9 or negedge reset_n) begin
    if (!reset_n) begin
      count_low <= '0;
      count_high <= '0;
      low_full <= 1'b0;
    end else begin
      count_low <= count_low + 23'd1;
      count_high <= count_high + 23'(low_full);
      low_full <= (count_low == 23'h7ffffe);
    end
  end

  always_ff @(posedge hit_clk or negedge reset_n) begin
    if (!reset_n) begin
      tag <= '0;
      markers_found <= '0;
      extra_hits <= '0;
    end else begin
      tag <= {cycle_count, mark_lane, phase_8, mark_inv, 2'b00, mark_distance};
      markers_found <= markers_found + 16'd1;
      extra_hits <= extra_hits + 16'(mark_extra);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= mark_valid & mark_hit;
    end
  end

endmodule
