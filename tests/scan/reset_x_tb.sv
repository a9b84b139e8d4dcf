// ============================================================================
// reset_x_tb.sv - no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  localparam real CORE_PERIOD = 7.5;
  localparam real REG_PERIOD  = 20.0;
  localparam real REG_PHASE   = 3.1;

  localparam int  RESET_REG_CYCLES = 8;
  localparam int  CHECK_REG_CYCLES = 60;
  localparam int  ACK_TIMEOUT      = 20;

  // The revision's ID, 0x5052_4601 unless +id_value= names another
  logic [31:0] id_value = 32'h5052_4601;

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

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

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

  // Registers that synthesis builds with a reset
  `include "reset_registers.svh"

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  unknown_outputs;
  int  unknown_registers;
  int  acks;
  bit  checking;

  task automatic report_unknown(input string text);
    unknown_outputs++;
    if (unknown_outputs <= 5) begin
      $display("xsim: at %0t ps %s", $time, text);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking && $isunknown({snap_tready, tgt_tvalid, tgt_tlast, tgt_tdata})) begin
      report_unknown($sformatf("snap_tready %b, tgt_tvalid %b, tgt_tlast %b, tgt_tdata %h",
                               snap_tready, tgt_tvalid, tgt_tlast, tgt_tdata));
    end
  end

  always @(negedge clk_reg) begin
    if (checking && $isunknown({reg_ack, reg_irq, reg_rdata})) begin
      report_unknown($sformatf("reg_ack %b, reg_irq %b, reg_rdata %h", reg_ack, reg_irq, reg_rdata));
    end
    if (checking && reg_ack === 1'b1) begin
      acks++;
    end
  end

  task automatic check_registers();
    for (int bit_index = 0; bit_index < RESET_REGISTERS; bit_index++) begin
      if ($isunknown(register_bits[bit_index])) begin
        unknown_registers++;
        if (unknown_registers <= 10) begin
          $display("xsim: register %s is %b in reset", REGISTER_NAME[bit_index], register_bits[bit_index]);
        end
      end
    end
    $display("xsim: %0d of %0d reset register bits known in reset",
             RESET_REGISTERS - unknown_registers, RESET_REGISTERS);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] id_read;

  initial begin
    void'($value$plusargs("id_value=%h", id_value));
    rst_core_n  = 1'b0;
    rst_reg_n   = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    snap_tvalid = 1'b0;
    snap_tdata  = '0;
    snap_tlast  = 1'b0;
    tgt_tready  = 1'b0;
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;

    // Both resets act from the all-unknown start
    repeat (2) @(negedge clk_reg);
    checking = 1'b1;
    repeat (RESET_REG_CYCLES - 2) @(negedge clk_reg);
    check_registers();

    // Release the core first, off both clocks' edges, and the register side later
    #1.3;
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    #2.9;
    rst_reg_n = 1'b1;

    // One read of ID once the port is open
    repeat (6) @(negedge clk_reg);
    reg_req = 1'b1;
    for (int cycle = 0; cycle < ACK_TIMEOUT && reg_ack !== 1'b1; cycle++) begin
      @(negedge clk_reg);
    end
    id_read = reg_rdata;
    reg_req = 1'b0;
    repeat (CHECK_REG_CYCLES) @(negedge clk_reg);
    checking = 1'b0;

    // Report
    if (id_read !== id_value) begin
      $display("xsim: ID read gave %h", id_read);
    end
    $display("xsim: %0d unknown output samples, %0d unknown reset registers, %0d acknowledges",
             unknown_outputs, unknown_registers, acks);
    if (unknown_outputs == 0 && unknown_registers == 0 && acks == 1 && id_read === id_value) begin
      $display("XSIM PASS");
    end else begin
      $error("XSIM FAIL");
    end
    $finish;
  end

endmodule
