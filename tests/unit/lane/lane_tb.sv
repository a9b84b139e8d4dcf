// ============================================================================
// lane_tb.sv - correlator lane testbench driven by model vectors
// ============================================================================

module lane_tb #(
  parameter int MAX_WEIGHT = 2,
  parameter bit UNITY      = 1'b1
);

  localparam int MAX_CYCLES = 1 << 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ctl_valid;
  logic         ctl_first;
  logic         ctl_last;
  logic         job_enable;
  logic [23:0]  job_freq;
  logic [1:0]   job_weight;
  logic         job_unity;
  logic [31:0]  sample;
  logic [39:0]  res_i;
  logic [39:0]  res_q;

  prf_lane #(
    .MAX_WEIGHT (MAX_WEIGHT),
    .UNITY      (UNITY)
  ) u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .ctl_valid   (ctl_valid),
    .ctl_first   (ctl_first),
    .ctl_last    (ctl_last),
    .job_enable  (job_enable),
    .job_freq    (job_freq),
    .job_weight  (job_weight),
    .job_unity   (job_unity),
    .sample      (sample),
    .res_i       (res_i),
    .res_q       (res_q)
  );

  always #5 clk = ~clk;

  // Vectors
  logic [159:0] vectors [MAX_CYCLES + 1];
  string        path;
  int           cycles;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "lane_tb: +vectors=FILE is required");
    end
    $readmemh(path, vectors);
    cycles = int'(vectors[0]);
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "lane_tb: bad cycle count %0d in %s", cycles, path);
    end
  end

  // Stimulus and comparison
  int errors = 0;
  int results = 0;

  // Inputs change one time unit after the clock edge, so that no gated clock
  // in the lane can see them at the edge they follow.
  task automatic apply(input logic [159:0] vector);
    {ctl_valid, ctl_first, ctl_last, job_enable, job_unity, job_weight} <= vector[159:153];
    job_freq <= vector[151:128];
    sample   <= vector[127:96];
  endtask

  // Reset falls after time 0, so that registers which start at random see
  // its edge.
  initial begin
    apply('0);
    #1 rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      apply(vectors[cycle + 1]);
      @(negedge clk);
      if ({res_i, res_q} !== vectors[cycle + 1][95:16]) begin
        errors++;
        if (errors <= 10) begin
          $display("lane_tb: cycle %0d res_i %h res_q %h, expected %h %h", cycle, res_i, res_q,
                   vectors[cycle + 1][95:56], vectors[cycle + 1][55:16]);
        end
      end
      if (cycle > 0 && vectors[cycle + 1][95:16] != vectors[cycle][95:16]) begin
        results++;
      end
      @(posedge clk);
    end

    if (errors != 0) begin
      $fatal(1, "lane_tb: FAIL, weights up to %0d, unity input %0d, %0d of %0d cycles differ",
             MAX_WEIGHT, UNITY, errors, cycles);
    end
    $display("lane_tb: PASS, weights up to %0d, unity input %0d, %0d cycles, %0d result changes",
             MAX_WEIGHT, UNITY, cycles, results);
    $finish;
  end

endmodule
