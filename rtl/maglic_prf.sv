// ============================================================================
// maglic_prf.sv - range peak refiner top level
// ============================================================================

module maglic_prf
  import prf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk_core,
  input  logic                clk_reg,
  input  logic                rst_core_n,
  input  logic                rst_reg_n,
  input  logic                snap_tvalid,
  output logic                snap_tready,
  input  logic [31:0]         snap_tdata,
  input  logic                snap_tlast,
  output logic                tgt_tvalid,
  input  logic                tgt_tready,
  output logic [RECORD_W-1:0] tgt_tdata,
  output logic                tgt_tlast,
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                reg_irq,
  input  logic                scan_en,
  input  logic                test_mode,
  // Scan stitching connects the chains after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]          scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Resets and test enable
  // ==========================================================================

  logic core_rst_n;
  logic reg_rst_n;
  logic test_enable;

  prf_reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  prf_reset_sync u_rst_reg_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic                  core_ready;
  logic [BANKS-1:0]      wr_en;
  logic [7:0]            wr_addr;
  logic [31:0]           wr_data;
  logic                  q_valid;
  logic [2:0]            q_bank;
  logic [7:0]            q_bin;
  logic [7:0]            q_tag;
  logic                  q_pop;
  logic                  release_valid;
  logic [2:0]            release_bank;
  logic                  evt_peak;
  logic                  evt_error;
  logic                  evt_record;

  prf_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .core_ready    (core_ready),
    .snap_tvalid   (snap_tvalid),
    .snap_tready   (snap_tready),
    .snap_tdata    (snap_tdata),
    .snap_tlast    (snap_tlast),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .q_valid       (q_valid),
    .q_bank        (q_bank),
    .q_bin         (q_bin),
    .q_tag         (q_tag),
    .q_pop         (q_pop),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .evt_peak      (evt_peak),
    .evt_error     (evt_error)
  );

  // ==========================================================================
  // Banks and select
  // ==========================================================================

  logic [BANKS-1:0]    rd_en;
  logic [7:0]          rd_addr;
  logic [BANKS*32-1:0] bank_data;
  logic [31:0]         sample;

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    prf_bank u_bank (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .test_enable (test_enable),
      .wr_en       (wr_en[bank]),
      .wr_addr     (wr_addr),
      .wr_data     (wr_data),
      .rd_en       (rd_en[bank]),
      .rd_addr     (rd_addr),
      .rd_data     (bank_data[bank*32 +: 32])
    );
  end

  prf_select #(
    .NBANKS (BANKS)
  ) u_select (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .bank_sel  (rd_en),
    .bank_data (bank_data),
    .sample    (sample)
  );

  // ==========================================================================
  // Correlator lanes
  // ==========================================================================

  logic                    ctl_valid;
  logic                    ctl_first;
  logic                    ctl_last;
  logic [LANES-1:0]        job_enable;
  logic [LANES*FREQ_W-1:0] job_freq;
  logic [LANES*2-1:0]      job_weight;
  logic [LANES-1:0]        job_unity;
  logic [LANES*RESULT_W-1:0] res_i;
  logic [LANES*RESULT_W-1:0] res_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    prf_lane #(
      .MAX_WEIGHT (lane_max_weight(lane, LANES)),
      .UNITY      (lane_takes_unity(lane, LANES))
    ) u_lane (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .test_enable (test_enable),
      .ctl_valid   (ctl_valid),
      .ctl_first   (ctl_first),
      .ctl_last    (ctl_last),
      .job_enable  (job_enable[lane]),
      .job_freq    (job_freq[lane*FREQ_W +: FREQ_W]),
      .job_weight  (job_weight[lane*2 +: 2]),
      .job_unity   (job_unity[lane]),
      .sample      (sample),
      .res_i       (res_i[lane*RESULT_W +: RESULT_W]),
      .res_q       (res_q[lane*RESULT_W +: RESULT_W])
    );
  end

  // ==========================================================================
  // Array controller
  // ==========================================================================

  logic [3:0]        cfg_limit;
  logic [15:0]       cfg_threshold;
  logic              res_strobe;
  logic              res_chirp;
  logic [2:0]        res_pass;
  logic              peak_start;
  logic [2:0]        peak_bank;
  logic [7:0]        peak_bin;
  logic [7:0]        peak_tag;
  logic [3:0]        peak_limit;
  logic [15:0]       peak_threshold;
  logic              iter_req;
  logic [FREQ_W-1:0] iter_f1;
  logic [FREQ_W-1:0] iter_f2;
  logic              iter_last;
  logic              iter_ack;
  logic              peak_end;
  logic              fit_result_pending;

  prf_array_ctrl #(
    .LANES (LANES)
  ) u_array_ctrl (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .q_valid            (q_valid),
    .q_bank             (q_bank),
    .q_bin              (q_bin),
    .q_tag              (q_tag),
    .q_pop              (q_pop),
    .cfg_limit          (cfg_limit),
    .cfg_threshold      (cfg_threshold),
    .rd_en              (rd_en),
    .rd_addr            (rd_addr),
    .ctl_valid          (ctl_valid),
    .ctl_first          (ctl_first),
    .ctl_last           (ctl_last),
    .job_enable         (job_enable),
    .job_freq           (job_freq),
    .job_weight         (job_weight),
    .job_unity          (job_unity),
    .res_strobe         (res_strobe),
    .res_chirp          (res_chirp),
    .res_pass           (res_pass),
    .peak_start         (peak_start),
    .peak_bank          (peak_bank),
    .peak_bin           (peak_bin),
    .peak_tag           (peak_tag),
    .peak_limit         (peak_limit),
    .peak_threshold     (peak_threshold),
    .iter_req           (iter_req),
    .iter_f1            (iter_f1),
    .iter_f2            (iter_f2),
    .iter_last          (iter_last),
    .iter_ack           (iter_ack),
    .peak_end           (peak_end),
    .fit_result_pending (fit_result_pending)
  );

  // ==========================================================================
  // Zoom and fitter
  // ==========================================================================

  logic              seed_valid;
  logic              seed_ready;
  logic [FREQ_W-1:0] seed_f1;
  logic [FREQ_W-1:0] seed_f2;
  logic              seed_two;
  logic              seed_none;
  logic [2:0]        seed_bank;
  logic [7:0]        seed_bin;
  logic [7:0]        seed_tag;
  logic [3:0]        seed_limit;
  logic [15:0]       seed_threshold;

  prf_zoom #(
    .LANES (LANES)
  ) u_zoom (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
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

  logic              fit_valid;
  logic              fit_claim;
  logic [2:0]        fit_bank;
  logic [7:0]        fit_tag;
  logic              fit_two;
  logic [2:0]        fit_quality;
  logic [3:0]        fit_iters;
  logic [17:0]       fit_range0;
  logic [15:0]       fit_amp0;
  logic [11:0]       fit_phase0;
  logic [17:0]       fit_range1;
  logic [15:0]       fit_amp1;
  logic [11:0]       fit_phase1;

  prf_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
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

  // ==========================================================================
  // Formatter
  // ==========================================================================

  prf_format u_format (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .fit_valid     (fit_valid),
    .fit_claim     (fit_claim),
    .fit_bank      (fit_bank),
    .fit_tag       (fit_tag),
    .fit_two       (fit_two),
    .fit_quality   (fit_quality),
    .fit_iters     (fit_iters),
    .fit_range0    (fit_range0),
    .fit_amp0      (fit_amp0),
    .fit_phase0    (fit_phase0),
    .fit_range1    (fit_range1),
    .fit_amp1      (fit_amp1),
    .fit_phase1    (fit_phase1),
    .tgt_tvalid    (tgt_tvalid),
    .tgt_tready    (tgt_tready),
    .tgt_tdata     (tgt_tdata),
    .tgt_tlast     (tgt_tlast),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .evt_record    (evt_record)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  prf_regs u_regs (
    .clk_reg       (clk_reg),
    .rst_reg_n     (reg_rst_n),
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .test_enable   (test_enable),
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

endmodule
