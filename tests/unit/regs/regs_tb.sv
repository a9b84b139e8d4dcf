// ============================================================================
// regs_tb.sv - register file counters across core resets
// ============================================================================

`timescale 1ns/1ps

module regs_tb;

  localparam logic [7:0] ADDR_PEAKS      = 8'h10;
  localparam logic [7:0] ADDR_RECORDS    = 8'h14;
  localparam logic [7:0] ADDR_ERRORS     = 8'h18;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h1c;

  localparam int PEAKS   = 5;
  localparam int ERRORS  = 5;
  localparam int RECORDS = 3;

  // Clocks and resets
  // The register clock starts 3.3 ns late, so that no edge of it ever meets
  // a core edge (the core edges fall on multiples of 1.25 ns).
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #3.75 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #10 clk_reg = ~clk_reg;
  end

  // Device
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [3:0]  cfg_limit;
  logic [15:0] cfg_threshold;
  logic        core_ready;
  logic        evt_peak = 1'b0;
  logic        evt_error = 1'b0;
  logic        evt_record = 1'b0;

  prf_regs dut (
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .test_enable   (1'b0),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .cfg_limit     (cfg_limit),
    .cfg_threshold (cfg_threshold),
    .core_ready    (core_ready),
    .evt_peak      (evt_peak),
    .evt_error     (evt_error),
    .evt_record    (evt_record)
  );

  int    failures = 0;
  int    checks = 0;
  string label;
  string orders [3] = '{"A", "B", "C"};

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] value);
    int cycles = 0;

    @(posedge clk_reg);
    #1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = data;
    do begin
      @(posedge clk_reg);
      #1;
      cycles++;
      if (cycles > 20) begin
        $fatal(1, "regs_tb: FAIL, no acknowledge for address %h", addr);
      end
    end while (!reg_ack);
    value   = reg_rdata;
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic check_register(input string name, input logic [7:0] addr, input int expected);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    checks++;
    if (value !== 32'(expected)) begin
      failures++;
      $display("regs_tb: %s: %s %0d, expected %0d", label, name, value, expected);
    end
  endtask

  task automatic check_counters(input int peaks, input int errors, input int records, input logic irq);
    check_register("PEAKS", ADDR_PEAKS, peaks);
    check_register("ERRORS", ADDR_ERRORS, errors);
    check_register("RECORDS", ADDR_RECORDS, records);
    check_register("IRQ_STATUS", ADDR_IRQ_STATUS, int'(irq));
  endtask

  // ==========================================================================
  // Core events
  // ==========================================================================

  task automatic pulse(input logic [2:0] lines);
    @(posedge clk_core);
    #1;
    {evt_record, evt_error, evt_peak} = lines;
    @(posedge clk_core);
    #1;
    {evt_record, evt_error, evt_peak} = '0;
    repeat (6) @(posedge clk_core);
  endtask

  task automatic count_events(input int peaks, input int errors, input int records);
    for (int i = 0; i < peaks; i++) pulse(3'b001);
    for (int i = 0; i < errors; i++) pulse(3'b010);
    for (int i = 0; i < records; i++) pulse(3'b100);
    repeat (6) @(posedge clk_reg);
  endtask

  // ==========================================================================
  // Synchronizer order
  // ==========================================================================

  // Order A holds the first stage of the reset state synchronizer at its old
  // value for the first edge after its input changes, as a late resolution
  // of a metastable flop would. Order B does the same to the counts. The
  // inputs are polled just after each core edge and reset change, because
  // a wait on a port expression inside the device is not woken by the
  // simulator. No register edge lies within 0.45 ns of a core edge.
  logic       alive_old;
  logic       alive_new;
  logic [8:0] counts_old;
  logic [8:0] counts_new;
  logic       held;

  task automatic check_late(input string name, input logic [8:0] old_value, input logic [8:0] new_value,
                            input logic [8:0] first, input logic [8:0] second);
    checks++;
    if (first !== old_value || second !== new_value) begin
      failures++;
      $display("regs_tb: %s: %s synchronizer gave %h then %h, expected %h then %h",
               label, name, first, second, old_value, new_value);
    end
  endtask

  task automatic hold_alive();
    logic [8:0] first;

    do @(clk_core, rst_core_n) #0.1; while (dut.u_alive_sync.d === dut.u_alive_sync.meta_q);
    alive_old = dut.u_alive_sync.meta_q;
    alive_new = dut.u_alive_sync.d;
    force dut.u_alive_sync.meta_q = alive_old;
    @(posedge clk_reg);
    #1;
    release dut.u_alive_sync.meta_q;
    @(posedge clk_reg);
    #1;
    first = 9'(dut.u_alive_sync.q);
    @(posedge clk_reg);
    #1;
    check_late("reset state", 9'(alive_old), 9'(alive_new), first, 9'(dut.u_alive_sync.q));
    held = 1'b1;
  endtask

  task automatic hold_counts();
    logic [8:0] first;

    do @(clk_core, rst_core_n) #0.1; while (dut.u_event_sync.d === dut.u_event_sync.meta_q);
    counts_old = dut.u_event_sync.meta_q;
    counts_new = dut.u_event_sync.d;
    force dut.u_event_sync.meta_q = counts_old;
    @(posedge clk_reg);
    #1;
    release dut.u_event_sync.meta_q;
    @(posedge clk_reg);
    #1;
    first = dut.u_event_sync.q;
    @(posedge clk_reg);
    #1;
    check_late("count", counts_old, counts_new, first, dut.u_event_sync.q);
    held = 1'b1;
  endtask

  // ==========================================================================
  // Core reset case
  // ==========================================================================

  // The core counts restart at 0 with every core reset, and eight events of
  // each kind after the start-up bring them back to 0. Every case therefore
  // resets with counts of 5, 5 and 3, and a false count shows as 8.
  task automatic core_reset_case(input string order, input real lead, input int hold_cycles,
                                 input int reassert_cycle);
    label = $sformatf("order %s, %0.0f ns before edge, %0d core cycles", order, lead, hold_cycles);
    if (reassert_cycle > 0) begin
      label = {label, $sformatf(", again at start-up cycle %0d", reassert_cycle)};
    end

    // Counts before the reset
    write_register(ADDR_PEAKS, 32'd0);
    write_register(ADDR_ERRORS, 32'd0);
    write_register(ADDR_RECORDS, 32'd0);
    count_events(PEAKS, ERRORS, RECORDS);
    check_counters(PEAKS, ERRORS, RECORDS, 1'b1);
    write_register(ADDR_IRQ_STATUS, 32'd1);
    check_register("IRQ_STATUS", ADDR_IRQ_STATUS, 0);

    // Reset
    @(posedge clk_reg);
    #(20.0 - lead);
    rst_core_n = 1'b0;
    held = 1'b0;
    case (order)
      "A": fork hold_alive(); join_none
      "B": fork hold_counts(); join_none
      default: held = 1'b1;
    endcase
    repeat (hold_cycles) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;

    if (reassert_cycle > 0) begin
      repeat (reassert_cycle) @(posedge clk_core);
      #1;
      rst_core_n = 1'b0;
      repeat (2) @(posedge clk_core);
      #1;
      rst_core_n = 1'b1;
    end

    // Start-up
    wait (core_ready);
    repeat (12) @(posedge clk_reg);
    if (!held) begin
      $fatal(1, "regs_tb: FAIL, %s: no change reached the held synchronizer", label);
    end
    check_counters(PEAKS, ERRORS, RECORDS, 1'b0);

    // Counting after the start-up
    count_events(8, 8, 8);
    check_counters(PEAKS + 8, ERRORS + 8, RECORDS + 8, 1'b1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #500us;
    $fatal(1, "regs_tb: FAIL, watchdog after 500 us");
  end

  initial begin
    repeat (4) @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    wait (core_ready);
    repeat (12) @(posedge clk_reg);

    label = "power-up";
    check_counters(0, 0, 0, 1'b0);

    for (int lead = 1; lead < 20; lead += 5) begin
      foreach (orders[i]) core_reset_case(orders[i], real'(lead), 3, 0);
    end

    core_reset_case("A", 1.0, 400, 0);
    core_reset_case("C", 1.0, 400, 0);
    for (int cycle = 3; cycle <= 15; cycle += 4) begin
      core_reset_case("A", 1.0, 3, cycle);
      core_reset_case("B", 1.0, 3, cycle);
    end

    if (failures != 0) begin
      $fatal(1, "regs_tb: FAIL, %0d of %0d checks", failures, checks);
    end
    $display("regs_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
