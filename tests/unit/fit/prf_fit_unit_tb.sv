// ============================================================================
// prf_fit_unit_tb.sv - seeds and fits against the model, per peak
// ============================================================================

`timescale 1ns/1ps

module prf_fit_unit_tb;

  parameter int LANES = 4;

  localparam int CASE_WORDS = 192;
  localparam int ITERATION_WORDS = 17;
  localparam int RESULT_BASE = 44 + 8 * ITERATION_WORDS;
  localparam int MAX_CASES = 64;
  localparam int ZOOM_PASSES = (16 + LANES - 1) / LANES;
  localparam int FIT_PASSES = (7 + LANES - 1) / LANES;
  localparam int PASS_CYCLES = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic                peak_start = 1'b0;
  logic [2:0]          peak_bank = 3'd0;
  logic [7:0]          peak_bin = 8'd0;
  logic [7:0]          peak_tag = 8'd0;
  logic [3:0]          peak_limit = 4'd0;
  logic [15:0]         peak_threshold = 16'd0;
  logic                res_strobe = 1'b0;
  logic                res_chirp = 1'b0;
  logic [2:0]          res_pass = 3'd0;
  logic [LANES*40-1:0] res_i = '0;
  logic [LANES*40-1:0] res_q = '0;

  logic        seed_valid;
  logic        seed_ready;
  logic [23:0] seed_f1;
  logic [23:0] seed_f2;
  logic        seed_two;
  logic        seed_none;
  logic [2:0]  seed_bank;
  logic [7:0]  seed_bin;
  logic [7:0]  seed_tag;
  logic [3:0]  seed_limit;
  logic [15:0] seed_threshold;

  logic        iter_req;
  logic [23:0] iter_f1;
  logic [23:0] iter_f2;
  logic        iter_last;
  logic        iter_ack = 1'b0;
  logic        peak_end;
  logic        fit_result_pending;
  logic        fit_valid;
  logic        fit_claim = 1'b0;
  logic [2:0]  fit_bank;
  logic [7:0]  fit_tag;
  logic        fit_two;
  logic [2:0]  fit_quality;
  logic [3:0]  fit_iters;
  logic [17:0] fit_range0;
  logic [15:0] fit_amp0;
  logic [11:0] fit_phase0;
  logic [17:0] fit_range1;
  logic [15:0] fit_amp1;
  logic [11:0] fit_phase1;

  prf_zoom #(.LANES(LANES)) u_zoom (
    .clk            (clk),
    .rst_n          (rst_n),
    .peak_start     (peak_start),
    .peak_bank      (peak_bank),
    .peak_bin       (peak_bin),
    .peak_tag       (peak_tag),
    .peak_limit     (peak_limit),
    .peak_threshold (peak_threshold),
    .res_strobe     (res_strobe),
    .res_chirp      (res_chirp),
    .res_pass       (res_pass),
    .res_i          (res_i),
    .res_q          (res_q),
    .seed_valid     (seed_valid),
    .seed_ready     (seed_ready),
    .seed_f1        (seed_f1),
    .seed_f2        (seed_f2),
    .seed_two       (seed_two),
    .seed_none      (seed_none),
    .seed_bank      (seed_bank),
    .seed_bin       (seed_bin),
    .seed_tag       (seed_tag),
    .seed_limit     (seed_limit),
    .seed_threshold (seed_threshold)
  );

  prf_fit #(.LANES(LANES)) u_fit (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .seed_valid         (seed_valid),
    .seed_ready         (seed_ready),
    .seed_f1            (seed_f1),
    .seed_f2            (seed_f2),
    .seed_two           (seed_two),
    .seed_none          (seed_none),
    .seed_bank          (seed_bank),
    .seed_bin           (seed_bin),
    .seed_tag           (seed_tag),
    .seed_limit         (seed_limit),
    .seed_threshold     (seed_threshold),
    .iter_req           (iter_req),
    .iter_f1            (iter_f1),
    .iter_f2            (iter_f2),
    .iter_last          (iter_last),
    .iter_ack           (iter_ack),
    .peak_end           (peak_end),
    .fit_result_pending (fit_result_pending),
    .res_strobe         (res_strobe),
    .res_chirp          (res_chirp),
    .res_pass           (res_pass),
    .res_i              (res_i),
    .res_q              (res_q),
    .fit_valid          (fit_valid),
    .fit_claim          (fit_claim),
    .fit_bank           (fit_bank),
    .fit_tag            (fit_tag),
    .fit_two            (fit_two),
    .fit_quality        (fit_quality),
    .fit_iters          (fit_iters),
    .fit_range0         (fit_range0),
    .fit_amp0           (fit_amp0),
    .fit_phase0         (fit_phase0),
    .fit_range1         (fit_range1),
    .fit_amp1           (fit_amp1),
    .fit_phase1         (fit_phase1)
  );

  // --------------------------------------------------------------------------
  // Vectors and checks
  // --------------------------------------------------------------------------

  logic [63:0] vectors [1 + MAX_CASES * CASE_WORDS];
  int errors = 0;
  int base = 0;
  int peak_ends = 0;
  int solve_max = 0;
  int solve_total = 0;
  int solve_count = 0;
  int seed_max = 0;
  int result_max = 0;

  function automatic logic [63:0] word(input int offset);
    return vectors[1 + base + offset];
  endfunction

  task automatic expect_equal(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("case %0d: %s is %0d, model %0d", base / CASE_WORDS, what, got, want);
      errors++;
    end
  endtask

  task automatic load_lane(input int lane, input logic [63:0] i_value, input logic [63:0] q_value);
    res_i[lane*40 +: 40] = i_value[39:0];
    res_q[lane*40 +: 40] = q_value[39:0];
  endtask

  task automatic strobe(input logic chirp, input int pass);
    res_chirp = chirp;
    res_pass = 3'(pass);
    res_strobe = 1'b1;
    @(posedge clk);
    #1;
    res_strobe = 1'b0;
  endtask

  // peak_end may come in any cycle; the count is checked per case.
  always @(posedge clk) begin
    if (peak_end) begin
      peak_ends++;
    end
  end

  task automatic run_case();
    int cycles;
    int iterations;
    iterations = int'(word(5));
    peak_ends = 0;

    // Peak start
    @(posedge clk);
    #1;
    peak_bin = word(0)[7:0];
    peak_tag = word(1)[7:0];
    peak_limit = word(2)[3:0];
    peak_threshold = word(3)[15:0];
    peak_bank = word(4)[2:0];
    peak_start = 1'b1;
    @(posedge clk);
    #1;
    peak_start = 1'b0;

    // Chirp-z passes
    for (int pass = 0; pass < ZOOM_PASSES; pass++) begin
      repeat (PASS_CYCLES - 1) @(posedge clk);
      #1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pass * LANES + lane < 16) begin
          load_lane(lane, word(8 + 2 * (pass * LANES + lane)), word(9 + 2 * (pass * LANES + lane)));
        end else begin
          load_lane(lane, 64'd0, 64'd0);
        end
      end
      strobe(1'b1, pass);
    end

    // Seeds
    cycles = 1;
    while (!seed_valid) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (cycles > seed_max) begin
      seed_max = cycles;
    end
    expect_equal("seed_none", longint'(seed_none), longint'(word(43)));
    if (!seed_none) begin
      expect_equal("seed_f1", longint'(seed_f1), longint'(word(40)));
      expect_equal("seed_f2", longint'(seed_f2), longint'(word(41)));
      expect_equal("seed_two", longint'(seed_two), longint'(word(42)));
    end

    // Iterations
    for (int k = 0; k < iterations; k++) begin
      int at;
      at = 44 + ITERATION_WORDS * k;
      cycles = 0;
      while (!iter_req) begin
        @(posedge clk);
        #1;
        cycles++;
        if (cycles > 10000) begin
          $display("case %0d: no request for iteration %0d", base / CASE_WORDS, k + 1);
          errors++;
          return;
        end
      end
      if (k > 0) begin
        solve_total += cycles;
        solve_count++;
        if (cycles > solve_max) begin
          solve_max = cycles;
        end
      end
      expect_equal("iter_f1", longint'(iter_f1), longint'(word(at)));
      expect_equal("iter_f2", longint'(iter_f2), longint'(word(at + 1)));
      expect_equal("iter_last", longint'(iter_last), longint'(word(at + 2)));
      @(posedge clk);
      #1;
      iter_ack = 1'b1;
      @(posedge clk);
      #1;
      iter_ack = 1'b0;
      for (int pass = 0; pass < FIT_PASSES; pass++) begin
        repeat (PASS_CYCLES - 1) @(posedge clk);
        #1;
        for (int lane = 0; lane < LANES; lane++) begin
          int job;
          job = pass * LANES + lane;
          if (job < 7) begin
            load_lane(lane, word(at + 3 + 2 * job), word(at + 4 + 2 * job));
          end else begin
            load_lane(lane, 64'd0, 64'd0);
          end
        end
        strobe(1'b0, pass);
      end
    end

    // Result
    cycles = 0;
    while (!fit_valid) begin
      @(posedge clk);
      #1;
      cycles++;
      if (cycles > 10000) begin
        $display("case %0d: no result", base / CASE_WORDS);
        errors++;
        return;
      end
    end
    if (cycles > result_max) begin
      result_max = cycles;
    end
    expect_equal("fit_two", longint'(fit_two), longint'(word(RESULT_BASE)));
    expect_equal("fit_quality", longint'(fit_quality), longint'(word(RESULT_BASE + 1)));
    expect_equal("fit_iters", longint'(fit_iters), longint'(word(RESULT_BASE + 2)));
    expect_equal("fit_range0", longint'(fit_range0), longint'(word(RESULT_BASE + 3)));
    expect_equal("fit_amp0", longint'(fit_amp0), longint'(word(RESULT_BASE + 4)));
    expect_equal("fit_phase0", longint'(fit_phase0), longint'(word(RESULT_BASE + 5)));
    expect_equal("fit_range1", longint'(fit_range1), longint'(word(RESULT_BASE + 6)));
    expect_equal("fit_amp1", longint'(fit_amp1), longint'(word(RESULT_BASE + 7)));
    expect_equal("fit_phase1", longint'(fit_phase1), longint'(word(RESULT_BASE + 8)));
    expect_equal("fit_tag", longint'(fit_tag), longint'(word(1)));
    expect_equal("fit_bank", longint'(fit_bank), longint'(word(4)));
    expect_equal("fit_result_pending", longint'(fit_result_pending), 1);
    @(posedge clk);
    #1;
    fit_claim = 1'b1;
    @(posedge clk);
    #1;
    fit_claim = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    expect_equal("peak_end pulses", longint'(peak_ends), longint'(word(6)));
    expect_equal("fit_valid after claim", longint'(fit_valid), 0);
  endtask

  initial begin
    string path;
    int cases;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "bad case count %0d in %s", cases, path);
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int c = 0; c < cases; c++) begin
      base = c * CASE_WORDS;
      run_case();
    end
    $display("LANES %0d: %0d cases, seeds within %0d cycles, solve %0d cycles at most, %0d on average, result within %0d",
             LANES, cases, seed_max, solve_max, solve_count > 0 ? solve_total / solve_count : 0, result_max);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #500ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
