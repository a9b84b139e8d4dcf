// ============================================================================
// prf_array_ctrl.sv - correlator array pass sequencer
// ============================================================================

module prf_array_ctrl
  import prf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    q_valid,
  input  logic [2:0]              q_bank,
  input  logic [7:0]              q_bin,
  input  logic [7:0]              q_tag,
  output logic                    q_pop,
  input  logic [3:0]              cfg_limit,
  input  logic [15:0]             cfg_threshold,
  output logic [7:0]              rd_en,
  output logic [7:0]              rd_addr,
  output logic                    ctl_valid,
  output logic                    ctl_first,
  output logic                    ctl_last,
  output logic [LANES-1:0]        job_enable,
  output logic [LANES*FREQ_W-1:0] job_freq,
  output logic [LANES*2-1:0]      job_weight,
  output logic [LANES-1:0]        job_unity,
  output logic                    res_strobe,
  output logic                    res_chirp,
  output logic [2:0]              res_pass,
  output logic                    peak_start,
  output logic [2:0]              peak_bank,
  output logic [7:0]              peak_bin,
  output logic [7:0]              peak_tag,
  output logic [3:0]              peak_limit,
  output logic [15:0]             peak_threshold,
  input  logic                    iter_req,
  input  logic [FREQ_W-1:0]       iter_f1,
  input  logic [FREQ_W-1:0]       iter_f2,
  input  logic                    iter_last,
  output logic                    iter_ack,
  input  logic                    peak_end,
  input  logic                    fit_result_pending
);

  localparam int ITER_JOBS    = 7;
  localparam int CHIRP_PASSES = (ZOOM_POINTS + LANES - 1) / LANES;
  localparam int ITER_PASSES  = (ITER_JOBS + LANES - 1) / LANES;

  function automatic int bits_for(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int PASS_W = bits_for(CHIRP_PASSES);

  // ==========================================================================
  // Peak sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    CHIRP_START = 3'd1,
    RUN         = 3'd2,
    WAIT_FIT    = 3'd3,
    ITER_START  = 3'd4
  } sequence_state_t;

  sequence_state_t   state_q;
  logic              chirp_q;
  logic [PASS_W-1:0] pass_q;
  logic              final_iter_q;
  logic              pass_end;
  logic              phase_end;
  logic              launch;
  logic              launch_chirp;
  logic [PASS_W-1:0] launch_pass;
  logic              fetch;

  assign pass_end  = ctl_valid & (rd_addr == 8'(SAMPLES - 1));
  assign phase_end = pass_end & (pass_q == (chirp_q ? PASS_W'(CHIRP_PASSES - 1) : PASS_W'(ITER_PASSES - 1)));

  // Passes of one step follow each other without a gap
  always_comb begin
    launch       = 1'b0;
    launch_chirp = chirp_q;
    launch_pass  = pass_q + 1'b1;
    case (state_q)
      CHIRP_START: begin
        launch       = 1'b1;
        launch_chirp = 1'b1;
        launch_pass  = '0;
      end
      ITER_START: begin
        launch       = 1'b1;
        launch_chirp = 1'b0;
        launch_pass  = '0;
      end
      RUN: begin
        launch = pass_end & ~phase_end;
      end
      default: begin
      end
    endcase
  end

  assign fetch = launch | (ctl_valid & ~pass_end);

  // The queue head and the fitter's request are taken in the cycle before
  assign q_pop      = state_q == CHIRP_START;
  assign peak_start = state_q == CHIRP_START;
  assign iter_ack   = state_q == ITER_START;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      chirp_q        <= 1'b0;
      pass_q         <= '0;
      final_iter_q   <= 1'b0;
      peak_bank      <= '0;
      peak_bin       <= '0;
      peak_tag       <= '0;
      peak_limit     <= '0;
      peak_threshold <= '0;
    end else begin
      if (launch) begin
        chirp_q <= launch_chirp;
        pass_q  <= launch_pass;
      end

      case (state_q)
        IDLE: begin
          if (q_valid && !fit_result_pending) begin
            peak_bank      <= q_bank;
            peak_bin       <= q_bin;
            peak_tag       <= q_tag;
            peak_limit     <= cfg_limit;
            peak_threshold <= cfg_threshold;
            state_q        <= CHIRP_START;
          end
        end

        CHIRP_START: begin
          state_q <= RUN;
        end

        ITER_START: begin
          state_q <= RUN;
        end

        RUN: begin
          if (phase_end) begin
            state_q <= (!chirp_q && final_iter_q) ? IDLE : WAIT_FIT;
          end
        end

        default: begin
          if (iter_req) begin
            final_iter_q <= iter_last;
            state_q      <= ITER_START;
          end else if (peak_end) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // Jobs are decoded from the pass registers, which change with ctl_first,
  // so they hold the pass's values from cycle t on. The lanes take them
  // only with ctl_first.
  logic [FREQ_W-1:0] iter_f1_q;
  logic [FREQ_W-1:0] iter_f2_q;
  logic [FREQ_W-1:0] iter_diff_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_f1_q   <= '0;
      iter_f2_q   <= '0;
      iter_diff_q <= '0;
    end else if (state_q == WAIT_FIT && iter_req) begin
      iter_f1_q   <= iter_f1;
      iter_f2_q   <= iter_f2;
      iter_diff_q <= iter_f2 - iter_f1;
    end
  end

  // Neighbouring bins, for the chirp-z points beyond half a bin
  logic [7:0] bin_below;
  logic [7:0] bin_above;

  assign bin_below = peak_bin - 8'd1;
  assign bin_above = peak_bin + 8'd1;

  // Point i of the grid is bin + OFFSET[i]. The low 16 bits of the sum are
  // those of the offset, and the bin moves by at most one.
  function automatic logic [FREQ_W-1:0] chirp_freq(input int point, input logic [7:0] below,
                                                    input logic [7:0] centre, input logic [7:0] above);
    logic [FREQ_W-1:0] offset;
    logic [7:0]        bin;
    offset = zoom_offset(point);
    case (offset[23:16])
      8'hff:   bin = below;
      8'h00:   bin = centre;
      default: bin = above;
    endcase
    return {bin, offset[15:0]};
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int job;
      job = int'(pass_q) * LANES + lane;
      job_enable[lane]                 = 1'b0;
      job_freq[lane*FREQ_W +: FREQ_W]  = '0;
      job_weight[lane*2 +: 2]          = 2'd0;
      job_unity[lane]                  = 1'b0;
      if (chirp_q) begin
        job_enable[lane]                = job < ZOOM_POINTS;
        job_freq[lane*FREQ_W +: FREQ_W] = chirp_freq(job, bin_below, peak_bin, bin_above);
      end else begin
        job_enable[lane] = job < ITER_JOBS;
        case (job)
          0: begin
            job_freq[lane*FREQ_W +: FREQ_W] = iter_diff_q;
            job_unity[lane]                 = 1'b1;
          end
          1: begin
            job_freq[lane*FREQ_W +: FREQ_W] = iter_diff_q;
            job_weight[lane*2 +: 2]         = 2'd1;
            job_unity[lane]                 = 1'b1;
          end
          2: begin
            job_freq[lane*FREQ_W +: FREQ_W] = iter_diff_q;
            job_weight[lane*2 +: 2]         = 2'd2;
            job_unity[lane]                 = 1'b1;
          end
          3: begin
            job_freq[lane*FREQ_W +: FREQ_W] = iter_f1_q;
          end
          4: begin
            job_freq[lane*FREQ_W +: FREQ_W] = iter_f1_q;
            job_weight[lane*2 +: 2]         = 2'd1;
          end
          5: begin
            job_freq[lane*FREQ_W +: FREQ_W] = iter_f2_q;
          end
          6: begin
            job_freq[lane*FREQ_W +: FREQ_W] = iter_f2_q;
            job_weight[lane*2 +: 2]         = 2'd1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Read registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en     <= '0;
      rd_addr   <= '0;
      ctl_valid <= 1'b0;
      ctl_first <= 1'b0;
      ctl_last  <= 1'b0;
    end else begin
      rd_en     <= '0;
      ctl_valid <= fetch;
      ctl_first <= launch;
      ctl_last  <= ctl_valid & ~pass_end & (rd_addr == 8'(SAMPLES - 2));
      if (fetch) begin
        rd_en[peak_bank] <= 1'b1;
        rd_addr          <= launch ? 8'd0 : rd_addr + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Result strobe
  // ==========================================================================

  // The strobe follows the last sample by the lane latency. The pass tag is
  // taken at the last sample and stays valid until the next pass ends.
  logic [LANE_LATENCY-1:0] last_delay_q;
  logic [PASS_W-1:0]       res_pass_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay_q <= '0;
      res_chirp    <= 1'b0;
      res_pass_q   <= '0;
    end else begin
      last_delay_q <= {last_delay_q[LANE_LATENCY-2:0], ctl_last};
      if (ctl_last) begin
        res_chirp  <= chirp_q;
        res_pass_q <= pass_q;
      end
    end
  end

  assign res_strobe = last_delay_q[LANE_LATENCY-1];
  assign res_pass   = 3'(res_pass_q);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) ctl_last |-> ctl_valid && rd_addr == 8'(SAMPLES - 1));

endmodule
