// ============================================================================
// prf_lane.sv - correlator lane with phasor and weighted sums
// ============================================================================

module prf_lane
  import prf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                ctl_valid,
  input  logic                ctl_first,
  input  logic                ctl_last,
  input  logic                job_enable,
  input  logic [FREQ_W-1:0]   job_freq,
  input  logic [1:0]          job_weight,
  input  logic                job_unity,
  input  logic [31:0]         sample,
  output logic [RESULT_W-1:0] res_i,
  output logic [RESULT_W-1:0] res_q
);

  // ==========================================================================
  // Phasor tables
  // ==========================================================================

  // Quarter-wave cosine, Qt[m] = floor(2047 * cos(2*pi*m/1024) + 0.5)
  function automatic logic [10:0] quarter_wave(input int m);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(m) / 1024.0;
    return 11'($rtoi($floor(2047.0 * $cos(angle) + 0.5)));
  endfunction

  // Octant tables, Qt[m] and Qt[256 - m] for m = 0..128, 11 bits per entry.
  // Indexes above 128 never occur and repeat the last entry.
  function automatic logic [256*11-1:0] octant_table(input bit mirrored);
    int m;
    for (int index = 0; index < 256; index++) begin
      m = index > 128 ? 128 : index;
      octant_table[index*11 +: 11] = quarter_wave(mirrored ? 256 - m : m);
    end
  endfunction

  localparam logic [256*11-1:0] OCTANT_COS = octant_table(1'b0);
  localparam logic [256*11-1:0] OCTANT_SIN = octant_table(1'b1);

  localparam int STAGES = LANE_LATENCY - 1;

  // ==========================================================================
  // Lane clock
  // ==========================================================================

  // Lane membership and drain count run on the free clock
  logic       enabled_q;
  logic [2:0] drain_q;
  logic       take;
  logic       lane_open;
  logic       lane_clk;

  assign take      = ctl_valid & (ctl_first ? job_enable : enabled_q);
  assign lane_open = take | (drain_q != 3'd0);

  // The clock keeps running for seven cycles after the last sample, until
  // the result is captured and every pipeline valid bit has shifted out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= 1'b0;
      drain_q   <= 3'd0;
    end else begin
      if (ctl_valid && ctl_first) begin
        enabled_q <= job_enable;
      end
      if (take) begin
        drain_q <= 3'(STAGES);
      end else if (drain_q != 3'd0) begin
        drain_q <= drain_q - 3'd1;
      end
    end
  end

  prf_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_open),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Job registers
  // ==========================================================================

  logic              job_load;
  logic              job_clk;
  logic [FREQ_W-1:0] freq_q;
  logic [1:0]        weight_q;
  logic              unity_q;

  assign job_load = ctl_valid & ctl_first & job_enable;

  prf_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    freq_q   <= job_freq;
    weight_q <= job_weight;
    unity_q  <= job_unity;
  end

  // ==========================================================================
  // Sample control pipeline
  // ==========================================================================

  // Bit k is set in cycle t+k for a sample whose controls came in cycle t
  logic [STAGES-1:1] valid_q;
  logic [STAGES-1:1] first_q;
  logic [STAGES:1]   last_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      first_q <= '0;
      last_q  <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:1], take};
      first_q <= {first_q[STAGES-2:1], take & ctl_first};
      last_q  <= {last_q[STAGES-1:1], take & ctl_last};
    end
  end

  // ==========================================================================
  // Phase and phasor (t+2 to t+4)
  // ==========================================================================

  // Phase accumulator, on its own clock so that it moves only with a sample
  logic              phase_clk;
  logic [FREQ_W-1:0] phase_q;

  prf_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (test_enable),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_q <= first_q[1] ? '0 : phase_q + freq_q;
  end

  // Table lookup. Offsets past the octant (r > 128) read the tables at
  // 256 - r with cosine and sine exchanged, which halves both tables.
  logic [7:0]  offset;
  logic [7:0]  folded;
  logic [10:0] octant_cos_q;
  logic [10:0] octant_sin_q;
  logic        swap_q;
  logic [1:0]  quadrant_q;

  assign offset = phase_q[21:14];
  assign folded = offset[7] ? 8'd0 - offset : offset;

  always_ff @(posedge lane_clk) begin
    octant_cos_q <= OCTANT_COS[folded*11 +: 11];
    octant_sin_q <= OCTANT_SIN[folded*11 +: 11];
    swap_q       <= offset[7] ^ phase_q[22];
    quadrant_q   <= phase_q[23:22];
  end

  // Quadrant and multiplier terms
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] term_c_q;
  logic signed [12:0] term_m_q;
  logic signed [12:0] term_n_q;

  always_comb begin
    cosine = $signed({1'b0, swap_q ? octant_sin_q : octant_cos_q});
    sine   = $signed({1'b0, swap_q ? octant_cos_q : octant_sin_q});
    if (quadrant_q[1] ^ quadrant_q[0]) begin
      cosine = -cosine;
    end
    if (quadrant_q[1]) begin
      sine = -sine;
    end
  end

  always_ff @(posedge lane_clk) begin
    term_c_q <= cosine;
    term_m_q <= -13'(sine) - 13'(cosine);
    term_n_q <= 13'(cosine) - 13'(sine);
  end

  // ==========================================================================
  // Input register and complex product (t+4 to t+6)
  // ==========================================================================

  logic [31:0] sample_q;
  logic        unity_4_q;

  always_ff @(posedge lane_clk) begin
    sample_q <= sample;
    if (first_q[3]) begin
      unity_4_q <= unity_q;
    end
  end

  // Unity input
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  assign x_re = unity_4_q ? 16'sd16384 : $signed(sample_q[15:0]);
  assign x_im = unity_4_q ? 16'sd0 : $signed(sample_q[31:16]);

  // Three-multiplier product: k1 = c(xr + xi), k2 = xr(-s - c) and
  // k3 = xi(c - s) give xr*c + xi*s = k1 - k3 and xi*c - xr*s = k1 + k2.
  // Both sums stay within +-2^27, so 28 bits of each product suffice. Only
  // bits 27:11 are stored, with the borrow and carry that the dropped bits
  // pass into bit 11 of each sum.
  logic signed [16:0] x_sum;
  logic        [27:0] prod_1;
  logic        [27:0] prod_2;
  logic        [27:0] prod_3;
  logic               borrow_re;
  logic               carry_im;
  logic        [16:0] prod_1_q;
  logic        [16:0] prod_2_q;
  logic        [16:0] prod_3_q;
  logic               borrow_re_q;
  logic               carry_im_q;

  assign x_sum  = 17'(x_re) + 17'(x_im);
  assign prod_1 = 28'(x_sum * term_c_q);
  assign prod_2 = 28'(x_re * term_m_q);
  assign prod_3 = 28'(x_im * term_n_q);
  assign borrow_re = prod_1[10:0] < prod_3[10:0];
  assign carry_im  = 12'(prod_1[10:0]) + 12'(prod_2[10:0]) > 12'd2047;

  always_ff @(posedge lane_clk) begin
    prod_1_q    <= prod_1[27:11];
    prod_2_q    <= prod_2[27:11];
    prod_3_q    <= prod_3[27:11];
    borrow_re_q <= borrow_re;
    carry_im_q  <= carry_im;
  end

  // Recombine, which drops 11 fraction bits with a floor. The result never
  // exceeds 65504 in magnitude, so the 18-bit product needs only 17 bits.
  logic signed [16:0] prod_re_q;
  logic signed [16:0] prod_im_q;

  always_ff @(posedge lane_clk) begin
    prod_re_q <= $signed(prod_1_q - prod_3_q - 17'(borrow_re_q));
    prod_im_q <= $signed(prod_1_q + prod_2_q + 17'(carry_im_q));
  end

  // ==========================================================================
  // Running sums (t+7)
  // ==========================================================================

  // A pass of weight w uses the last w + 1 sums of the cascade, so the last
  // sum always holds the result and no selection follows it. Each sum keeps
  // its width (26, 34 and 40 bits), which covers every value it can hold.
  logic [1:0] weight_6_q;
  logic       use_sum_1;
  logic       use_sum_2;

  always_ff @(posedge lane_clk) begin
    if (first_q[5]) begin
      weight_6_q <= weight_q;
    end
  end

  assign use_sum_1 = weight_6_q[1];
  assign use_sum_2 = weight_6_q != 2'd0;

  // Each sum has its own clock, open only for samples of a pass that uses it
  logic sum_1_clk;
  logic sum_2_clk;
  logic sum_3_clk;

  prf_clock_gate u_sum_1_gate (
    .clk         (clk),
    .enable      (valid_q[6] & use_sum_1),
    .test_enable (test_enable),
    .gated_clk   (sum_1_clk)
  );

  prf_clock_gate u_sum_2_gate (
    .clk         (clk),
    .enable      (valid_q[6] & use_sum_2),
    .test_enable (test_enable),
    .gated_clk   (sum_2_clk)
  );

  prf_clock_gate u_sum_3_gate (
    .clk         (clk),
    .enable      (valid_q[6]),
    .test_enable (test_enable),
    .gated_clk   (sum_3_clk)
  );

  logic signed [25:0] sum_1_re_q;
  logic signed [25:0] sum_1_im_q;
  logic signed [33:0] sum_2_re_q;
  logic signed [33:0] sum_2_im_q;
  logic signed [39:0] sum_3_re_q;
  logic signed [39:0] sum_3_im_q;

  // The first sample of a pass loads the first used sum and clears the others
  logic signed [25:0] base_1_re;
  logic signed [25:0] base_1_im;
  logic signed [33:0] base_2_re;
  logic signed [33:0] base_2_im;
  logic signed [39:0] base_3_re;
  logic signed [39:0] base_3_im;
  logic signed [33:0] feed_2_re;
  logic signed [33:0] feed_2_im;
  logic signed [39:0] feed_3_re;
  logic signed [39:0] feed_3_im;

  assign base_1_re = first_q[6] ? 26'sd0 : sum_1_re_q;
  assign base_1_im = first_q[6] ? 26'sd0 : sum_1_im_q;
  assign base_2_re = first_q[6] ? 34'sd0 : sum_2_re_q;
  assign base_2_im = first_q[6] ? 34'sd0 : sum_2_im_q;
  assign base_3_re = first_q[6] ? 40'sd0 : sum_3_re_q;
  assign base_3_im = first_q[6] ? 40'sd0 : sum_3_im_q;

  assign feed_2_re = use_sum_1 ? 34'(base_1_re) : 34'(prod_re_q);
  assign feed_2_im = use_sum_1 ? 34'(base_1_im) : 34'(prod_im_q);
  assign feed_3_re = use_sum_2 ? 40'(base_2_re) : 40'(prod_re_q);
  assign feed_3_im = use_sum_2 ? 40'(base_2_im) : 40'(prod_im_q);

  always_ff @(posedge sum_1_clk) begin
    sum_1_re_q <= base_1_re + 26'(prod_re_q);
    sum_1_im_q <= base_1_im + 26'(prod_im_q);
  end

  always_ff @(posedge sum_2_clk) begin
    sum_2_re_q <= base_2_re + feed_2_re;
    sum_2_im_q <= base_2_im + feed_2_im;
  end

  always_ff @(posedge sum_3_clk) begin
    sum_3_re_q <= base_3_re + feed_3_re;
    sum_3_im_q <= base_3_im + feed_3_im;
  end

  // ==========================================================================
  // Result registers (t+8)
  // ==========================================================================

  logic result_clk;

  prf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (last_q[STAGES]),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  logic signed [RESULT_W-1:0] result_re_q;
  logic signed [RESULT_W-1:0] result_im_q;

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_re_q <= '0;
      result_im_q <= '0;
    end else begin
      result_re_q <= sum_3_re_q;
      result_im_q <= sum_3_im_q;
    end
  end

  assign res_i = result_re_q;
  assign res_q = result_im_q;

endmodule
