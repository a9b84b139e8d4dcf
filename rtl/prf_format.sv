// ============================================================================
// prf_format.sv - target record buffer and output stream
// ============================================================================

module prf_format
  import prf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                fit_valid,
  output logic                fit_claim,
  input  logic [2:0]          fit_bank,
  input  logic [7:0]          fit_tag,
  input  logic                fit_two,
  input  logic [2:0]          fit_quality,
  input  logic [3:0]          fit_iters,
  input  logic [17:0]         fit_range0,
  input  logic [15:0]         fit_amp0,
  input  logic [11:0]         fit_phase0,
  input  logic [17:0]         fit_range1,
  input  logic [15:0]         fit_amp1,
  input  logic [11:0]         fit_phase1,
  output logic                tgt_tvalid,
  input  logic                tgt_tready,
  output logic [RECORD_W-1:0] tgt_tdata,
  output logic                tgt_tlast,
  output logic                release_valid,
  output logic [2:0]          release_bank,
  output logic                evt_record
);

  // ==========================================================================
  // Record buffer
  // ==========================================================================

  localparam int TARGET_W = 18 + 16 + 12;

  logic                buffer_full_q;
  logic                buffer_sorted_q;
  logic                buffer_swap_q;
  logic                buffer_second_q;
  logic [2:0]          buffer_bank_q;
  logic [7:0]          buffer_tag_q;
  logic                buffer_two_q;
  logic [2:0]          buffer_quality_q;
  logic [3:0]          buffer_iters_q;
  logic [TARGET_W-1:0] buffer_target0_q;
  logic [TARGET_W-1:0] buffer_target1_q;

  logic record_ready;
  logic record_last;
  logic load;
  logic advance;

  assign fit_claim    = fit_valid & ~buffer_full_q;
  assign record_ready = buffer_full_q & buffer_sorted_q;
  assign record_last  = ~buffer_two_q | buffer_second_q;
  assign load         = ~tgt_tvalid | tgt_tready;
  assign advance      = load & record_ready;

  // The lower range goes out first. The order is settled in the cycle after
  // the claim so that the range compare starts from the buffer registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full_q    <= 1'b0;
      buffer_sorted_q  <= 1'b0;
      buffer_swap_q    <= 1'b0;
      buffer_second_q  <= 1'b0;
      buffer_bank_q    <= '0;
      buffer_tag_q     <= '0;
      buffer_two_q     <= 1'b0;
      buffer_quality_q <= '0;
      buffer_iters_q   <= '0;
      buffer_target0_q <= '0;
      buffer_target1_q <= '0;
    end else begin
      if (fit_claim) begin
        buffer_full_q    <= 1'b1;
        buffer_sorted_q  <= 1'b0;
        buffer_second_q  <= 1'b0;
        buffer_bank_q    <= fit_bank;
        buffer_tag_q     <= fit_tag;
        buffer_two_q     <= fit_two;
        buffer_quality_q <= fit_quality;
        buffer_iters_q   <= fit_iters;
        buffer_target0_q <= {fit_range0, fit_amp0, fit_phase0};
        buffer_target1_q <= {fit_range1, fit_amp1, fit_phase1};
      end else if (buffer_full_q && !buffer_sorted_q) begin
        buffer_sorted_q <= 1'b1;
        buffer_swap_q   <= buffer_two_q & (buffer_target1_q[TARGET_W-1 -: 18] < buffer_target0_q[TARGET_W-1 -: 18]);
      end else if (advance) begin
        buffer_full_q   <= ~record_last;
        buffer_second_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Record assembly
  // ==========================================================================

  logic [TARGET_W-1:0] target;
  logic [56:0]         record_high;
  logic [5:0]          record_low;

  assign target = (buffer_second_q ^ buffer_swap_q) ? buffer_target1_q : buffer_target0_q;

  assign record_high = {buffer_tag_q, target, buffer_quality_q};
  assign record_low  = {buffer_second_q, buffer_two_q, buffer_iters_q};

  // ==========================================================================
  // Output register
  // ==========================================================================

  // tgt_tready drives the load enable directly. A registered ready would
  // leave the register unsure whether its record had gone.
  logic [56:0] out_high_q;
  logic [5:0]  out_low_q;
  logic [2:0]  out_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tgt_tvalid <= 1'b0;
      tgt_tlast  <= 1'b0;
      out_high_q <= '0;
      out_low_q  <= '0;
      out_bank_q <= '0;
    end else if (load) begin
      tgt_tvalid <= record_ready;
      if (record_ready) begin
        tgt_tlast  <= record_last;
        out_high_q <= record_high;
        out_low_q  <= record_low;
        out_bank_q <= buffer_bank_q;
      end
    end
  end

  // Bit 6 is the reserved quality bit and has no register
  assign tgt_tdata = {out_high_q, 1'b0, out_low_q};

  // ==========================================================================
  // Bank release and events
  // ==========================================================================

  logic accepted;

  assign accepted = tgt_tvalid & tgt_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_bank  <= '0;
      evt_record    <= 1'b0;
    end else begin
      release_valid <= accepted & tgt_tlast;
      release_bank  <= out_bank_q;
      evt_record    <= accepted;
    end
  end

endmodule
