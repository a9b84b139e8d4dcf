// ============================================================================
// prf_lane.sv - correlator lane with phasor and weighted sums
// ============================================================================

module prf_lane
  import prf_pkg::*;
#(
  parameter int MAX_WEIGHT = 2,
  parameter bit UNITY      = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                ctl_valid,
  input  logic                ctl_first,
  input  logic                ctl_last,
  input  logic                job_enable,
  input  logic [FREQ_W-1:0]   job_freq,
  // Unread in a lane built for weight 0 alone or without the unity input
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]          job_weight,
  input  logic                job_unity,
  // verilator lint_on UNUSEDSIGNAL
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

  assign job_load = ctl_valid & ctl_first & job_enable;

  prf_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    freq_q <= job_freq;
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
  logic [9:0]  octant_cos_q;
  logic [10:0] octant_sin_q;
  logic        swap_q;
  logic [1:0]  quadrant_q;

  assign offset = phase_q[21:14];
  assign folded = offset[7] ? 8'd0 - offset : offset;

  // Entries of the near table (Qt[0] to Qt[128]) are 1447 or more, so their
  // top bit is always set and is not stored.
  always_ff @(posedge lane_clk) begin
    octant_cos_q <= OCTANT_COS[folded*11 +: 10];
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
    cosine = $signed({1'b0, swap_q ? octant_sin_q : {1'b1, octant_cos_q}});
    sine   = $signed({1'b0, swap_q ? {1'b1, octant_cos_q} : octant_sin_q});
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

  always_ff @(posedge lane_clk) begin
    sample_q <= sample;
  end

  // Unity input
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  if (UNITY) begin : g_unity
    logic unity_q;
    logic unity_4_q;

    always_ff @(posedge job_clk) begin
      unity_q <= job_unity;
    end

    always_ff @(posedge lane_clk) begin
      if (first_q[3]) begin
        unity_4_q <= unity_q;
      end
    end

    assign x_re = unity_4_q ? 16'sd16384 : $signed(sample_q[15:0]);
    assign x_im = unity_4_q ? 16'sd0 : $signed(sample_q[31:16]);
  end else begin : g_data
    assign x_re = $signed(sample_q[15:0]);
    assign x_im = $signed(sample_q[31:16]);
  end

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

  // The cascade has MAX_WEIGHT + 1 sums. A pass of weight w uses the last
  // w + 1 of them, so the last sum always holds the result and no selection
  // follows it. A lane is never given a weight above MAX_WEIGHT.
  //
  // A product is at most 16 * 2895 = 46320 in magnitude (2895 is the largest
  // |c| + |s| of the table), so the sums of weights 0, 1 and 2 stay below
  // 256, 32640 and 2763520 times that over a pass. They fit 25, 32 and 38
  // bits, fewer than the specified 26, 34 and 40, and the result is
  // sign-extended.
  function automatic int sum_width(input int index);
    case (index)
      0:       return 25;
      1:       return 32;
      default: return 38;
    endcase
  endfunction

  localparam int SUMS     = MAX_WEIGHT + 1;
  localparam int SUM_BITS = sum_width(MAX_WEIGHT);

  if (MAX_WEIGHT < 0 || MAX_WEIGHT > 2) begin : g_weight_range
    $error("prf_lane: MAX_WEIGHT is %0d, not 0, 1 or 2", MAX_WEIGHT);
  end

  // Sum k takes part in passes of weight SUMS - 1 - k and above. The flags
  // of all but the last sum are decoded as the job loads.
  logic [SUMS-1:0] use_sum;

  if (MAX_WEIGHT > 0) begin : g_weight
    logic [MAX_WEIGHT-1:0] use_q;
    logic [MAX_WEIGHT-1:0] use_6_q;

    always_ff @(posedge job_clk) begin
      for (int k = 0; k < MAX_WEIGHT; k++) begin
        use_q[k] <= job_weight >= 2'(MAX_WEIGHT - k);
      end
    end

    always_ff @(posedge lane_clk) begin
      if (first_q[5]) begin
        use_6_q <= use_q;
      end
    end

    assign use_sum = {1'b1, use_6_q};
  end else begin : g_single
    assign use_sum = 1'b1;
  end

  // Sums sign-extended to the widest, and the same cleared on a first sample
  logic signed [SUM_BITS-1:0] sum_re [SUMS];
  logic signed [SUM_BITS-1:0] sum_im [SUMS];
  logic signed [SUM_BITS-1:0] base_re [SUMS];
  logic signed [SUM_BITS-1:0] base_im [SUMS];

  // Each sum has its own clock, open only for samples of a pass that uses it.
  // The first sample of a pass loads the first used sum and clears the others.
  for (genvar k = 0; k < SUMS; k++) begin : g_sum
    localparam int BITS = sum_width(k);

    logic                   sum_clk;
    logic signed [BITS-1:0] feed_re;
    logic signed [BITS-1:0] feed_im;
    logic signed [BITS-1:0] re_q;
    logic signed [BITS-1:0] im_q;

    prf_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q[6] & use_sum[k]),
      .test_enable (test_enable),
      .gated_clk   (sum_clk)
    );

    if (k == 0) begin : g_head
      assign feed_re = BITS'(prod_re_q);
      assign feed_im = BITS'(prod_im_q);
    end else begin : g_link
      assign feed_re = use_sum[k-1] ? BITS'(base_re[k-1]) : BITS'(prod_re_q);
      assign feed_im = use_sum[k-1] ? BITS'(base_im[k-1]) : BITS'(prod_im_q);
    end

    always_ff @(posedge sum_clk) begin
      re_q <= BITS'(base_re[k]) + feed_re;
      im_q <= BITS'(base_im[k]) + feed_im;
    end

    assign sum_re[k]  = SUM_BITS'(re_q);
    assign sum_im[k]  = SUM_BITS'(im_q);
    assign base_re[k] = first_q[6] ? '0 : sum_re[k];
    assign base_im[k] = first_q[6] ? '0 : sum_im[k];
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

  logic signed [SUM_BITS-1:0] result_re_q;
  logic signed [SUM_BITS-1:0] result_im_q;

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_re_q <= '0;
      result_im_q <= '0;
    end else begin
      result_re_q <= sum_re[SUMS-1];
      result_im_q <= sum_im[SUMS-1];
    end
  end

  assign res_i = RESULT_W'(result_re_q);
  assign res_q = RESULT_W'(result_im_q);

endmodule
