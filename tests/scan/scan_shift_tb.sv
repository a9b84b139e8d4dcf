// ============================================================================
// scan_shift_tb.sv - shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Tester timing
  // ==========================================================================

  // 25 MHz on both clocks, inputs driven at the start of the cycle and the
  // scan outputs strobed at 40% of it, before the rising edge at 50%
  localparam real PERIOD = 40.0;
  localparam real STROBE = 16.0;
  localparam real RISE   = 20.0;

  logic        clk_core = 1'b0;
  logic        clk_reg  = 1'b0;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        snap_tvalid;
  logic        snap_tready;
  logic [31:0] snap_tdata;
  logic        snap_tlast;
  logic        tgt_tvalid;
  logic        tgt_tready;
  logic [63:0] tgt_tdata;
  logic        tgt_tlast;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  maglic_prf dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .snap_tvalid (snap_tvalid),
    .snap_tready (snap_tready),
    .snap_tdata  (snap_tdata),
    .snap_tlast  (snap_tlast),
    .tgt_tvalid  (tgt_tvalid),
    .tgt_tready  (tgt_tready),
    .tgt_tdata   (tgt_tdata),
    .tgt_tlast   (tgt_tlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain lengths, reset synchronizer places and flop reset pins
  `include "scan_chains.svh"

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // The chains are full after LOAD cycles and empty again after TOTAL
  localparam int LOAD  = LONGEST;
  localparam int TOTAL = 2 * LOAD;

  bit   pattern [CHAINS][TOTAL];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  int   reset_events;
  int   failures;
  bit   shifting;
  int   seed;
  logic test_mode_value;

  // A flop at place p holds the bit shifted in p + 1 cycles before, so the
  // bit that lands in a reset synchronizer flop at LOAD is forced to 0
  task automatic make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < TOTAL; cycle++) begin
        pattern[chain][cycle] = $urandom() & 1;
      end
    end
    for (int flop = 0; flop < SYNC_FLOPS; flop++) begin
      if (SYNC_CHAIN[flop] >= 0) begin
        pattern[SYNC_CHAIN[flop]][LOAD - 1 - SYNC_POSITION[flop]] = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every flop reset pin stays high through the shift
  always @(reset_pins) begin
    if (shifting && reset_pins !== {RESET_PINS{1'b1}}) begin
      report_reset_pins();
    end
  end

  task automatic report_reset_pins();
    int low = 0;
    int unknown = 0;
    for (int pin = 0; pin < RESET_PINS; pin++) begin
      low += reset_pins[pin] === 1'b0;
      unknown += $isunknown(reset_pins[pin]);
    end
    reset_events++;
    if (reset_events <= 5) begin
      $display("scan: at %0t ps %0d flop reset pins low and %0d unknown", $time, low, unknown);
    end
  endtask

  task automatic strobe(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= CHAIN_LENGTH[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== pattern[chain][cycle - CHAIN_LENGTH[chain]]) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  task automatic check_load();
    for (int flop = 0; flop < SYNC_FLOPS; flop++) begin
      if (SYNC_CHAIN[flop] < 0) begin
        $display("scan: reset synchronizer flop %s is in no chain", SYNC_NAME[flop]);
        failures++;
      end else if (sync_state[flop] !== 1'b0) begin
        $display("scan: reset synchronizer flop %s holds %b after loading, not 0",
                 SYNC_NAME[flop], sync_state[flop]);
        failures++;
      end
    end
    $display("scan: chains loaded after %0d cycles, reset synchronizer flops at %b",
             LOAD, sync_state);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test_mode=%b", test_mode_value)) begin
      test_mode_value = 1'b1;
    end
    void'($urandom(seed));
    make_pattern();

    scan_en     = 1'b1;
    test_mode   = test_mode_value;
    rst_core_n  = 1'b1;
    rst_reg_n   = 1'b1;
    snap_tvalid = 1'b0;
    snap_tdata  = '0;
    snap_tlast  = 1'b0;
    tgt_tready  = 1'b0;
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_in     = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]       = 0;
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end

    // One idle cycle with the clocks low lets the reset nets settle
    #(PERIOD - 1.0);
    shifting = 1'b1;
    if (reset_pins !== {RESET_PINS{1'b1}}) begin
      report_reset_pins();
    end
    #1.0;

    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(STROBE);
      if (cycle == LOAD) begin
        check_load();
      end
      strobe(cycle);
      #(RISE - STROBE);
      clk_core = 1'b1;
      clk_reg  = 1'b1;
      #(PERIOD - RISE);
      clk_core = 1'b0;
      clk_reg  = 1'b0;
    end
    shifting = 1'b0;

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d (traced %0d): %0d bits compared, %0d mismatches%s",
               chain, CHAIN_LENGTH[chain], TRACED_LENGTH[chain], compared[chain], mismatches[chain],
               mismatches[chain] > 0 ? $sformatf(", the first at cycle %0d", first_mismatch[chain]) : "");
      if (mismatches[chain] > 0 || compared[chain] == 0) begin
        failures++;
      end
    end
    if (reset_events > 0) begin
      $display("scan: flop reset pins left the high level %0d times during shift", reset_events);
      failures++;
    end
    if (STRUCTURE_FAULTS > 0) begin
      $display("scan: the netlist's chains differ from the stitching report in %0d places",
               STRUCTURE_FAULTS);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
