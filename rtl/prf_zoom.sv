// ============================================================================
// prf_zoom.sv - chirp-z magnitudes and two-tone seeds
// ============================================================================

module prf_zoom
  import prf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  peak_start,
  input  logic [2:0]            peak_bank,
  input  logic [7:0]            peak_bin,
  input  logic [7:0]            peak_tag,
  input  logic [3:0]            peak_limit,
  input  logic [15:0]           peak_threshold,

  input  logic                  res_strobe,
  input  logic                  res_chirp,
  input  logic [2:0]            res_pass,
  input  logic [LANES*40-1:0]   res_i,
  input  logic [LANES*40-1:0]   res_q,

  output logic                  seed_valid,
  input  logic                  seed_ready,
  output logic [FREQ_W-1:0]     seed_f1,
  output logic [FREQ_W-1:0]     seed_f2,
  output logic                  seed_two,
  output logic                  seed_none,
  output logic [2:0]            seed_bank,
  output logic [7:0]            seed_bin,
  output logic [7:0]            seed_tag,
  output logic [3:0]            seed_limit,
  output logic [15:0]           seed_threshold
);

  localparam logic [26:0] NO_SIGNAL_LEVEL = 27'd256;

  // ==========================================================================
  // Point selection
  // ==========================================================================

  logic       scan_q;
  logic [2:0] lane_q;
  logic [4:0] point_q;

  logic [4:0] point_next;
  logic       last_in_pass;
  logic       scan_start;
  logic       point_load;
  logic       point_clk;

  assign point_next = point_q + 5'd1;
  assign last_in_pass = (lane_q == 3'(LANES - 1)) || (point_q == 5'd15);
  assign scan_start = res_strobe & res_chirp;
  assign point_load = scan_start | scan_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_q <= 1'b0;
    end else if (scan_start) begin
      scan_q <= 1'b1;
    end else if (scan_q && last_in_pass) begin
      scan_q <= 1'b0;
    end
  end

  // Lane and point of the scan
  prf_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (point_load),
    .test_enable (test_enable),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q  <= 3'd0;
      point_q <= 5'd0;
    end else if (scan_start) begin
      lane_q  <= 3'd0;
      point_q <= 5'(res_pass) * 5'(LANES);
    end else begin
      lane_q  <= lane_q + 3'd1;
      point_q <= point_next;
    end
  end

  // ==========================================================================
  // Magnitude estimate
  // ==========================================================================

  // C0 carries 26 significant bits.
  logic signed [25:0] point_i;
  logic signed [25:0] point_q_part;
  logic [25:0]        abs_i;
  logic [25:0]        abs_q;
  logic [25:0]        larger;
  logic [25:0]        smaller;
  logic [26:0]        magnitude;

  assign point_i = res_i[lane_q * 40 +: 26];
  assign point_q_part = res_q[lane_q * 40 +: 26];
  assign abs_i = point_i[25] ? 26'(-point_i) : 26'(point_i);
  assign abs_q = point_q_part[25] ? 26'(-point_q_part) : 26'(point_q_part);
  assign larger = (abs_i > abs_q) ? abs_i : abs_q;
  assign smaller = (abs_i > abs_q) ? abs_q : abs_i;
  assign magnitude = {1'b0, larger} + 27'((28'(smaller) * 28'd3) >> 3);

  logic        mag_valid_q;
  logic [3:0]  mag_point_q;
  logic [26:0] mag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid_q <= 1'b0;
      mag_point_q <= 4'd0;
      mag_q       <= 27'd0;
    end else begin
      mag_valid_q <= scan_q;
      mag_point_q <= point_q[3:0];
      mag_q       <= magnitude;
    end
  end

  // ==========================================================================
  // Local maxima, the two largest kept
  // ==========================================================================

  logic        rising_q;
  logic [26:0] previous_q;
  logic [3:0]  previous_point_q;
  logic        best1_valid_q;
  logic [26:0] best1_q;
  logic [3:0]  best1_point_q;
  logic        best2_valid_q;
  logic [26:0] best2_q;
  logic [3:0]  best2_point_q;
  logic        finish_q;

  // A point is judged when its right neighbour arrives; the last point has none.
  logic        judge;
  logic        candidate;
  logic [26:0] candidate_value;
  logic [3:0]  candidate_point;

  always_comb begin
    judge = 1'b0;
    candidate = 1'b0;
    candidate_value = previous_q;
    candidate_point = previous_point_q;
    if (mag_valid_q && mag_point_q != 4'd0) begin
      judge = 1'b1;
      candidate = rising_q && previous_q >= mag_q;
    end else if (finish_q) begin
      judge = 1'b1;
      candidate = rising_q;
    end
  end

  // Previous point
  logic previous_load;
  logic previous_clk;

  assign previous_load = mag_valid_q & ~peak_start;

  prf_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (previous_load),
    .test_enable (test_enable),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      rising_q         <= 1'b0;
      previous_q       <= 27'd0;
      previous_point_q <= 4'd0;
    end else begin
      rising_q         <= (mag_point_q == 4'd0) || mag_q > previous_q;
      previous_q       <= mag_q;
      previous_point_q <= mag_point_q;
    end
  end

  // Two best maxima
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best1_valid_q    <= 1'b0;
      best1_q          <= 27'd0;
      best1_point_q    <= 4'd0;
      best2_valid_q    <= 1'b0;
      best2_q          <= 27'd0;
      best2_point_q    <= 4'd0;
      finish_q         <= 1'b0;
    end else if (peak_start) begin
      best1_valid_q <= 1'b0;
      best2_valid_q <= 1'b0;
      finish_q      <= 1'b0;
    end else begin
      finish_q <= mag_valid_q && mag_point_q == 4'd15;
      if (judge && candidate) begin
        if (!best1_valid_q || candidate_value > best1_q) begin
          best1_valid_q <= 1'b1;
          best1_q       <= candidate_value;
          best1_point_q <= candidate_point;
          best2_valid_q <= best1_valid_q;
          best2_q       <= best1_q;
          best2_point_q <= best1_point_q;
        end else if (!best2_valid_q || candidate_value > best2_q) begin
          best2_valid_q <= 1'b1;
          best2_q       <= candidate_value;
          best2_point_q <= candidate_point;
        end
      end
    end
  end

  // ==========================================================================
  // Seeds
  // ==========================================================================

  logic              decide_q;
  logic              two;
  logic [3:0]        low_point;
  logic [3:0]        high_point;
  logic [FREQ_W-1:0] centre;
  logic [FREQ_W-1:0] low_freq;
  logic [FREQ_W-1:0] high_freq;
  logic [FREQ_W-1:0] best_freq;

  assign two = best2_valid_q && {best2_q, 2'b00} >= {2'b00, best1_q};
  assign low_point = (best1_point_q < best2_point_q) ? best1_point_q : best2_point_q;
  assign high_point = (best1_point_q < best2_point_q) ? best2_point_q : best1_point_q;
  assign centre = {seed_bin, 16'd0};
  assign low_freq = centre + zoom_offset(int'(low_point));
  assign high_freq = centre + zoom_offset(int'(high_point));
  assign best_freq = centre + zoom_offset(int'(best1_point_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_q   <= 1'b0;
      seed_valid <= 1'b0;
    end else begin
      decide_q <= finish_q;
      if (peak_start) begin
        seed_valid <= 1'b0;
      end else if (decide_q) begin
        seed_valid <= 1'b1;
      end else if (seed_valid && seed_ready) begin
        seed_valid <= 1'b0;
      end
    end
  end

  // Peak fields
  logic peak_clk;

  prf_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_start),
    .test_enable (test_enable),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_bank      <= 3'd0;
      seed_bin       <= 8'd0;
      seed_tag       <= 8'd0;
      seed_limit     <= 4'd0;
      seed_threshold <= 16'd0;
    end else begin
      seed_bank      <= peak_bank;
      seed_bin       <= peak_bin;
      seed_tag       <= peak_tag;
      seed_limit     <= peak_limit;
      seed_threshold <= peak_threshold;
    end
  end

  // Seed frequencies
  logic seed_load;
  logic seed_clk;

  assign seed_load = decide_q & ~peak_start;

  prf_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_load),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_f1   <= '0;
      seed_f2   <= '0;
      seed_two  <= 1'b0;
      seed_none <= 1'b0;
    end else begin
      seed_none <= best1_q < NO_SIGNAL_LEVEL;
      seed_two  <= two;
      if (two) begin
        seed_f1 <= low_freq;
        seed_f2 <= high_freq;
      end else begin
        seed_f1 <= best_freq - SEED_SPREAD;
        seed_f2 <= best_freq + SEED_SPREAD;
      end
    end
  end

endmodule
