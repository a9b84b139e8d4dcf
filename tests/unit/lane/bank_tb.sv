// ============================================================================
// bank_tb.sv - bank and select read latency testbench
// ============================================================================

module bank_tb;

  localparam int NBANKS = 8;
  localparam int WORDS  = 256;
  localparam int DELAY  = 3;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [NBANKS-1:0]    wr_en;
  logic [7:0]           wr_addr;
  logic [31:0]          wr_data;
  logic [NBANKS-1:0]    rd_en;
  logic [7:0]           rd_addr;
  logic [NBANKS*32-1:0] bank_data;
  logic [31:0]          sample;
  logic [31:0]          lane_input_q;

  always #5 clk = ~clk;

  // Banks and select
  int read_edges [NBANKS];
  int reads      [NBANKS];

  for (genvar bank = 0; bank < NBANKS; bank++) begin : g_bank
    prf_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .wr_en       (wr_en[bank]),
      .wr_addr     (wr_addr),
      .wr_data     (wr_data),
      .rd_en       (rd_en[bank]),
      .rd_addr     (rd_addr),
      .rd_data     (bank_data[bank*32 +: 32])
    );

    initial read_edges[bank] = 0;

    always @(posedge u_bank.read_clk) begin
      if (rst_n) begin
        read_edges[bank]++;
      end
    end
  end

  prf_select #(.NBANKS(NBANKS)) u_select (
    .clk       (clk),
    .rst_n     (rst_n),
    .bank_sel  (rd_en),
    .bank_data (bank_data),
    .sample    (sample)
  );

  // Stands in for a lane input register
  always_ff @(posedge clk) begin
    lane_input_q <= sample;
  end

  // Contents and expected samples, indexed by cycle
  logic [31:0] contents [NBANKS][WORDS];
  logic [31:0] expected [$];
  logic        running = 1'b0;
  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;

  // Drive one cycle. Inputs change one time unit after the edge, so that no
  // gated clock can see them at the edge they follow.
  task automatic step(input int write_bank, input int write_addr, input logic [31:0] data,
                      input int read_bank, input int read_addr);
    #1;
    wr_en   <= write_bank >= 0 ? NBANKS'(1) << write_bank : '0;
    wr_addr <= 8'(write_addr);
    wr_data <= data;
    rd_en   <= read_bank >= 0 ? NBANKS'(1) << read_bank : '0;
    rd_addr <= 8'(read_addr);
    if (write_bank >= 0) begin
      contents[write_bank][write_addr] = data;
    end
    if (read_bank >= 0) begin
      expected.push_back(contents[read_bank][read_addr]);
      reads[read_bank]++;
    end else begin
      expected.push_back(32'd0);
    end
    running = 1'b1;
    @(posedge clk);
    cycle++;
  endtask

  // The sample of the read in cycle t must be on the select output in t + 3
  // and in the lane input register in t + 4.
  always @(negedge clk) begin
    if (running && cycle >= DELAY) begin
      if (sample !== expected[cycle - DELAY]) begin
        errors++;
        if (errors <= 10) begin
          $display("bank_tb: cycle %0d sample %h, expected %h", cycle, sample, expected[cycle - DELAY]);
        end
      end
      if (cycle >= DELAY + 1 && lane_input_q !== expected[cycle - DELAY - 1]) begin
        errors++;
        if (errors <= 10) begin
          $display("bank_tb: cycle %0d lane input %h, expected %h", cycle, lane_input_q,
                   expected[cycle - DELAY - 1]);
        end
      end
      checked++;
    end
  end

  initial begin
    int seed;
    int bank;
    int other;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int b = 0; b < NBANKS; b++) begin
      reads[b] = 0;
    end

    wr_en   = '0;
    wr_addr = '0;
    wr_data = '0;
    rd_en   = '0;
    rd_addr = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);

    // Fill every bank
    for (int b = 0; b < NBANKS; b++) begin
      for (int address = 0; address < WORDS; address++) begin
        step(b, address, $urandom, -1, 0);
      end
    end

    // Back-to-back passes on changing banks, with writes to another bank
    // alongside and idle gaps between some passes
    bank = 0;
    for (int pass = 0; pass < 24; pass++) begin
      other = (bank + 1 + $urandom_range(NBANKS - 2)) % NBANKS;
      for (int address = 0; address < WORDS; address++) begin
        if ($urandom_range(3) == 0) begin
          step(other, $urandom_range(WORDS - 1), $urandom, bank, address);
        end else begin
          step(-1, 0, 32'd0, bank, address);
        end
      end
      if (pass % 3 == 2) begin
        repeat ($urandom_range(6)) step(-1, 0, 32'd0, -1, 0);
      end
      bank = $urandom_range(NBANKS - 1);
    end

    // Single reads spread over the banks
    for (int n = 0; n < 200; n++) begin
      step(-1, 0, 32'd0, $urandom_range(NBANKS - 1), $urandom_range(WORDS - 1));
      if ($urandom_range(1) == 0) begin
        step(-1, 0, 32'd0, -1, 0);
      end
    end
    repeat (DELAY + 3) step(-1, 0, 32'd0, -1, 0);

    // The read data registers clock once for each read and never otherwise
    for (int b = 0; b < NBANKS; b++) begin
      if (read_edges[b] != reads[b]) begin
        errors++;
        $display("bank_tb: bank %0d read clock %0d edges for %0d reads", b, read_edges[b], reads[b]);
      end
    end

    if (errors != 0) begin
      $fatal(1, "bank_tb: FAIL, %0d errors in %0d checked cycles", errors, checked);
    end
    $display("bank_tb: PASS, %0d cycles checked, read in t gives the sample in t+%0d and the lane input register in t+%0d",
             checked, DELAY, DELAY + 1);
    $finish;
  end

endmodule
