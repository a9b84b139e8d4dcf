// ============================================================================
// prf_regs.sv - register file and clock-domain transfers
// ============================================================================

module prf_regs
  import prf_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // Bits 31:16 carry no register field
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic [3:0]  cfg_limit,
  output logic [15:0] cfg_threshold,
  output logic        core_ready,
  input  logic        evt_peak,
  input  logic        evt_error,
  input  logic        evt_record
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4601;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONFIG     = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD  = 8'h08;
  localparam logic [7:0] ADDR_STATUS     = 8'h0c;
  localparam logic [7:0] ADDR_PEAKS      = 8'h10;
  localparam logic [7:0] ADDR_RECORDS    = 8'h14;
  localparam logic [7:0] ADDR_ERRORS     = 8'h18;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h1c;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h20;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // ==========================================================================
  // Core domain: start-up after reset
  // ==========================================================================

  // The reset state seen by the register side (core_alive) stays low for
  // at least eight core cycles, so that a short reset pulse is not missed.
  // The stream opens 23 cycles later, after the register side's hold-off,
  // so that no event of the new run is lost in it.
  logic [4:0] startup_q;
  logic       core_alive_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      startup_q    <= '0;
      core_alive_q <= 1'b0;
      core_ready   <= 1'b0;
    end else begin
      if (!(&startup_q)) begin
        startup_q <= startup_q + 5'd1;
      end
      core_alive_q <= |startup_q[4:3];
      core_ready   <= &startup_q;
    end
  end

  // ==========================================================================
  // Core domain: event counts
  // ==========================================================================

  // The counts have no reset. A core reset leaves them as they are, and the
  // start-up clears them at its sixth edge, at least five core periods after
  // core_alive fell and three before it rises, so that the register side
  // sees the clear inside its hold-off whichever edge each synchronizer takes.
  logic       count_clear;
  logic [2:0] gray_peak_q;
  logic [2:0] gray_error_q;
  logic [2:0] gray_record_q;

  assign count_clear = (startup_q == 5'd5);

  always_ff @(posedge clk_core) begin
    if (count_clear) begin
      gray_peak_q   <= '0;
      gray_error_q  <= '0;
      gray_record_q <= '0;
    end else begin
      if (evt_peak) begin
        gray_peak_q <= binary_to_gray(gray_to_binary(gray_peak_q) + 3'd1);
      end
      if (evt_error) begin
        gray_error_q <= binary_to_gray(gray_to_binary(gray_error_q) + 3'd1);
      end
      if (evt_record) begin
        gray_record_q <= binary_to_gray(gray_to_binary(gray_record_q) + 3'd1);
      end
    end
  end

  // ==========================================================================
  // Core domain: configuration receiver
  // ==========================================================================

  logic        cfg_req_q;
  logic        cfg_req_core;
  logic        cfg_ack_q;
  logic [19:0] hold_word_q;

  prf_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cfg_req_q),
    .q     (cfg_req_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_core;
    end
  end

  // The hold word is stable while the request is open
  logic cfg_load;
  logic cfg_clk;

  assign cfg_load = cfg_req_core & ~cfg_ack_q;

  prf_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_load),
    .test_enable (test_enable),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_limit     <= LIMIT_RESET;
      cfg_threshold <= THRESHOLD_RESET;
    end else begin
      {cfg_limit, cfg_threshold} <= hold_word_q;
    end
  end

  // ==========================================================================
  // Register domain: synchronizers
  // ==========================================================================

  logic       core_alive;
  logic       cfg_ack;
  logic [8:0] gray_sync;
  logic [8:0] gray_delay_q;
  logic [8:0] gray_last_q;

  prf_sync u_alive_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_alive_q),
    .q     (core_alive)
  );

  prf_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (cfg_ack_q),
    .q     (cfg_ack)
  );

  prf_sync #(.WIDTH(9)) u_event_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     ({gray_record_q, gray_error_q, gray_peak_q}),
    .q     (gray_sync)
  );

  // One extra stage keeps the counts an edge behind the core's reset state.
  // Its fall comes through the reset tree, which no clock path bounds.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      gray_delay_q <= '0;
    end else begin
      gray_delay_q <= gray_sync;
    end
  end

  // ==========================================================================
  // Register domain: hold-off after either reset
  // ==========================================================================

  logic [2:0] settle_q;
  logic       settled;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      settle_q <= '0;
    end else if (!core_alive) begin
      settle_q <= '0;
    end else if (!settle_q[2]) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  assign settled = settle_q[2];

  // ==========================================================================
  // Register domain: event differences
  // ==========================================================================

  logic [2:0] diff_peak;
  logic [2:0] diff_error;
  logic [2:0] diff_record;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      gray_last_q <= '0;
    end else begin
      gray_last_q <= gray_delay_q;
    end
  end

  always_comb begin
    diff_peak   = '0;
    diff_error  = '0;
    diff_record = '0;
    if (settled) begin
      diff_peak   = gray_to_binary(gray_delay_q[2:0]) - gray_to_binary(gray_last_q[2:0]);
      diff_error  = gray_to_binary(gray_delay_q[5:3]) - gray_to_binary(gray_last_q[5:3]);
      diff_record = gray_to_binary(gray_delay_q[8:6]) - gray_to_binary(gray_last_q[8:6]);
    end
  end

  // ==========================================================================
  // Register domain: port
  // ==========================================================================

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;
  logic        ack_last_q;
  logic [1:0]  port_open_q;
  logic        access;
  logic        write;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_q   <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q   <= reg_req;
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata[15:0];
    end
  end

  // The request is still seen high in the cycle after the acknowledge and
  // is ignored there. The port also waits two cycles after its reset, until
  // the synchronizers show the core's state.
  assign access = req_q & port_open_q[1] & ~reg_ack & ~ack_last_q;
  assign write  = access & we_q;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      port_open_q <= '0;
      reg_ack     <= 1'b0;
      ack_last_q  <= 1'b0;
    end else begin
      port_open_q <= {port_open_q[0], 1'b1};
      reg_ack     <= access;
      ack_last_q  <= reg_ack;
    end
  end

  // ==========================================================================
  // Register domain: registers
  // ==========================================================================

  logic [3:0]  limit_q;
  logic [15:0] threshold_q;
  logic [31:0] peaks_q;
  logic [31:0] records_q;
  logic [31:0] errors_q;
  logic        irq_status_q;
  logic        irq_enable_q;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      limit_q      <= LIMIT_RESET;
      irq_status_q <= 1'b0;
      irq_enable_q <= 1'b0;
    end else begin
      if (write && addr_q == ADDR_CONFIG) begin
        limit_q <= wdata_q[3:0];
      end
      if (write && addr_q == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= wdata_q[0];
      end
      irq_status_q <= (irq_status_q & ~(write && addr_q == ADDR_IRQ_STATUS && wdata_q[0])) | (diff_error != 3'd0);
    end
  end

  // Threshold
  // Registers that a read can see before their first load keep their gates
  // open in reset. The clear needs no clock, but simulation sees no reset
  // edge at time zero and would leave them at their start values.
  logic threshold_write;
  logic threshold_clk;

  assign threshold_write = write & (addr_q == ADDR_THRESHOLD);

  prf_clock_gate u_threshold_gate (
    .clk         (clk_reg),
    .enable      (threshold_write | ~rst_reg_n),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      threshold_q <= THRESHOLD_RESET;
    end else begin
      threshold_q <= wdata_q[15:0];
    end
  end

  // Event counters
  // A write and an event in one cycle: the write clears, the event counts
  logic peaks_clear;
  logic records_clear;
  logic errors_clear;
  logic peaks_load;
  logic records_load;
  logic errors_load;
  logic peaks_clk;
  logic records_clk;
  logic errors_clk;

  assign peaks_clear   = write & (addr_q == ADDR_PEAKS);
  assign records_clear = write & (addr_q == ADDR_RECORDS);
  assign errors_clear  = write & (addr_q == ADDR_ERRORS);
  assign peaks_load    = peaks_clear | (settled & (gray_delay_q[2:0] != gray_last_q[2:0])) | ~rst_reg_n;
  assign records_load  = records_clear | (settled & (gray_delay_q[8:6] != gray_last_q[8:6])) | ~rst_reg_n;
  assign errors_load   = errors_clear | (settled & (gray_delay_q[5:3] != gray_last_q[5:3])) | ~rst_reg_n;

  prf_clock_gate u_peaks_gate (
    .clk         (clk_reg),
    .enable      (peaks_load),
    .test_enable (test_enable),
    .gated_clk   (peaks_clk)
  );

  prf_clock_gate u_records_gate (
    .clk         (clk_reg),
    .enable      (records_load),
    .test_enable (test_enable),
    .gated_clk   (records_clk)
  );

  prf_clock_gate u_errors_gate (
    .clk         (clk_reg),
    .enable      (errors_load),
    .test_enable (test_enable),
    .gated_clk   (errors_clk)
  );

  always_ff @(posedge peaks_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      peaks_q <= '0;
    end else begin
      peaks_q <= (peaks_clear ? 32'd0 : peaks_q) + 32'(diff_peak);
    end
  end

  always_ff @(posedge records_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      records_q <= '0;
    end else begin
      records_q <= (records_clear ? 32'd0 : records_q) + 32'(diff_record);
    end
  end

  always_ff @(posedge errors_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      errors_q <= '0;
    end else begin
      errors_q <= (errors_clear ? 32'd0 : errors_q) + 32'(diff_error);
    end
  end

  // ==========================================================================
  // Register domain: configuration sender
  // ==========================================================================

  // A send is due after either reset and after a write to either field. The
  // hold word loads only between requests, and rst_reg_n leaves it alone, so
  // the core never samples it while it changes.
  logic send_due_q;
  logic send;
  logic config_write;

  assign config_write = write & ((addr_q == ADDR_CONFIG) | (addr_q == ADDR_THRESHOLD));
  assign send         = send_due_q & settled & ~cfg_req_q & ~cfg_ack;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      send_due_q <= 1'b1;
      cfg_req_q  <= 1'b0;
    end else begin
      send_due_q <= config_write | ~settled | (send_due_q & ~send);
      if (send) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_ack) begin
        cfg_req_q <= 1'b0;
      end
    end
  end

  logic hold_clk;

  prf_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word_q <= {limit_q, threshold_q};
  end

  // ==========================================================================
  // Register domain: read data and interrupt
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONFIG:     read_value = {28'd0, limit_q};
      ADDR_THRESHOLD:  read_value = {16'd0, threshold_q};
      ADDR_STATUS:     read_value = {30'd0, send_due_q | cfg_req_q | cfg_ack, ~core_alive};
      ADDR_PEAKS:      read_value = peaks_q;
      ADDR_RECORDS:    read_value = records_q;
      ADDR_ERRORS:     read_value = errors_q;
      ADDR_IRQ_STATUS: read_value = {31'd0, irq_status_q};
      ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable_q};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
      reg_irq   <= 1'b0;
    end else begin
      reg_rdata <= (access && !we_q) ? read_value : 32'd0;
      reg_irq   <= irq_status_q & irq_enable_q;
    end
  end

endmodule
