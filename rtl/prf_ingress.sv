// ============================================================================
// prf_ingress.sv - snapshot stream slave, bank allocation, ready queue
// ============================================================================

module prf_ingress
  import prf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_ready,
  input  logic        snap_tvalid,
  output logic        snap_tready,
  input  logic [31:0] snap_tdata,
  input  logic        snap_tlast,
  output logic [7:0]  wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        q_valid,
  output logic [2:0]  q_bank,
  output logic [7:0]  q_bin,
  output logic [7:0]  q_tag,
  input  logic        q_pop,
  input  logic        release_valid,
  input  logic [2:0]  release_bank,
  output logic        evt_peak,
  output logic        evt_error
);

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic        in_valid_q;
  logic        in_ready_q;
  logic [31:0] in_data_q;
  logic        in_last_q;
  logic        beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
      in_data_q  <= '0;
      in_last_q  <= 1'b0;
    end else begin
      in_valid_q <= snap_tvalid;
      in_ready_q <= snap_tready;
      in_data_q  <= snap_tdata;
      in_last_q  <= snap_tlast;
    end
  end

  assign beat = in_valid_q & in_ready_q;

  // ==========================================================================
  // Bank state
  // ==========================================================================

  logic [BANKS-1:0] bank_busy_q;
  logic             free_any;
  logic [2:0]       free_lowest;

  // Lowest free bank
  always_comb begin
    free_any    = 1'b0;
    free_lowest = 3'd0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (!bank_busy_q[bank]) begin
        free_any    = 1'b1;
        free_lowest = 3'(bank);
      end
    end
  end

  // ==========================================================================
  // Packet sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    EXPECT_DESC = 2'd0,
    EXPECT_BANK = 2'd1,
    RECEIVE     = 2'd2,
    DISCARD     = 2'd3
  } packet_state_t;

  packet_state_t state_q;
  packet_state_t state_next;
  logic [7:0]    index_q;
  logic [2:0]    bank_q;
  logic [7:0]    bin_q;
  logic [7:0]    tag_q;

  logic capture;
  logic allocate;
  logic write;
  logic drop;
  logic complete;
  logic error;

  always_comb begin
    state_next = state_q;
    capture    = 1'b0;
    allocate   = 1'b0;
    write      = 1'b0;
    drop       = 1'b0;
    complete   = 1'b0;
    error      = 1'b0;

    case (state_q)
      EXPECT_DESC: begin
        if (beat && in_last_q) begin
          error = 1'b1;
        end else if (beat) begin
          capture    = 1'b1;
          allocate   = free_any;
          state_next = free_any ? RECEIVE : EXPECT_BANK;
        end
      end

      EXPECT_BANK: begin
        if (free_any) begin
          allocate   = 1'b1;
          state_next = RECEIVE;
        end
      end

      RECEIVE: begin
        if (beat) begin
          write = 1'b1;
          if (index_q == 8'(SAMPLES - 1)) begin
            complete   = in_last_q;
            drop       = !in_last_q;
            error      = !in_last_q;
            state_next = in_last_q ? EXPECT_DESC : DISCARD;
          end else if (in_last_q) begin
            drop       = 1'b1;
            error      = 1'b1;
            state_next = EXPECT_DESC;
          end
        end
      end

      default: begin
        if (beat && in_last_q) begin
          state_next = EXPECT_DESC;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= EXPECT_DESC;
      bank_q  <= '0;
    end else begin
      state_q <= state_next;
      if (allocate) begin
        bank_q <= free_lowest;
      end
    end
  end

  // Descriptor fields
  logic descriptor_clk;

  prf_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_q <= '0;
      tag_q <= '0;
    end else begin
      bin_q <= in_data_q[7:0];
      tag_q <= in_data_q[15:8];
    end
  end

  // Sample index
  logic index_load;
  logic index_clk;

  assign index_load = allocate | write;

  prf_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
    end else begin
      index_q <= allocate ? 8'd0 : index_q + 8'd1;
    end
  end

  // ==========================================================================
  // Busy flags
  // ==========================================================================

  logic [BANKS-1:0] bank_take;
  logic [BANKS-1:0] bank_free;
  logic [BANKS-1:0] bank_busy_next;

  always_comb begin
    bank_take = '0;
    bank_free = '0;
    if (allocate) begin
      bank_take[free_lowest] = 1'b1;
    end
    if (drop) begin
      bank_free[bank_q] = 1'b1;
    end
    if (release_valid) begin
      bank_free[release_bank] = 1'b1;
    end
  end

  assign bank_busy_next = (bank_busy_q | bank_take) & ~bank_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy_q <= '0;
    end else begin
      bank_busy_q <= bank_busy_next;
    end
  end

  // ==========================================================================
  // Stream ready
  // ==========================================================================

  // The ready register is one beat behind the stream, so the beat in flight
  // is unknown when it loads. A descriptor is therefore accepted without a
  // bank and held in EXPECT_BANK, and ready falls only where that beat may
  // be a descriptor and no bank is free, never in the packet that took the
  // last bank.
  logic expect_descriptor;

  assign expect_descriptor = (state_next == EXPECT_DESC) || (state_next == EXPECT_BANK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_tready <= 1'b0;
    end else begin
      snap_tready <= core_ready & ~(expect_descriptor & (&bank_busy_next));
    end
  end

  // ==========================================================================
  // Write port
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      wr_en <= '0;
      if (write) begin
        wr_en[bank_q] <= 1'b1;
      end
    end
  end

  // Write address and data
  logic write_clk;

  prf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_addr <= index_q;
      wr_data <= in_data_q;
    end
  end

  // ==========================================================================
  // Ready queue
  // ==========================================================================

  // Eight entries hold every bank at once, so the queue cannot overflow
  localparam int ENTRY_W = 3 + 8 + 8;

  logic [ENTRY_W-1:0] queue_entry [BANKS];
  logic [3:0]         queue_write_q;
  logic [3:0]         queue_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
    end else begin
      if (complete) begin
        queue_write_q <= queue_write_q + 4'd1;
      end
      if (q_pop) begin
        queue_read_q <= queue_read_q + 4'd1;
      end
    end
  end

  // One gate for each entry
  for (genvar entry = 0; entry < BANKS; entry++) begin : g_queue
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    prf_clock_gate u_gate (
      .clk         (clk),
      .enable      (complete && queue_write_q[2:0] == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {bank_q, bin_q, tag_q};
      end
    end

    assign queue_entry[entry] = entry_q;
  end

  assign q_valid = queue_write_q != queue_read_q;
  assign {q_bank, q_bin, q_tag} = queue_entry[queue_read_q[2:0]];

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_peak  <= 1'b0;
      evt_error <= 1'b0;
    end else begin
      evt_peak  <= complete;
      evt_error <= error;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) q_pop |-> q_valid);
  assert property (@(posedge clk) release_valid |-> bank_busy_q[release_bank]);
  assert property (@(posedge clk) (state_q == EXPECT_BANK) |-> !beat);

endmodule
