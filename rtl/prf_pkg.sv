// ============================================================================
// prf_pkg.sv - constants shared by the peak refiner units
// ============================================================================

package prf_pkg;

  // Array pipeline
  localparam int SAMPLES      = 256;
  localparam int BANKS        = 8;
  localparam int LANE_LATENCY = 8;

  // Widths
  localparam int FREQ_W   = 24;
  localparam int RESULT_W = 40;
  localparam int RECORD_W = 64;

  // Chirp-z grid
  localparam int ZOOM_POINTS = 16;

  // Offsets of the chirp-z points from the coarse bin, in units of 2^-16 bin.
  // They are round(65536 * (2i/15 - 1)), so the grid spans one bin either side.
  function automatic logic signed [FREQ_W-1:0] zoom_offset(input int point);
    case (point)
      0:       zoom_offset = -24'sd65536;
      1:       zoom_offset = -24'sd56798;
      2:       zoom_offset = -24'sd48060;
      3:       zoom_offset = -24'sd39322;
      4:       zoom_offset = -24'sd30583;
      5:       zoom_offset = -24'sd21845;
      6:       zoom_offset = -24'sd13107;
      7:       zoom_offset = -24'sd4369;
      8:       zoom_offset = 24'sd4369;
      9:       zoom_offset = 24'sd13107;
      10:      zoom_offset = 24'sd21845;
      11:      zoom_offset = 24'sd30583;
      12:      zoom_offset = 24'sd39322;
      13:      zoom_offset = 24'sd48060;
      14:      zoom_offset = 24'sd56798;
      default: zoom_offset = 24'sd65536;
    endcase
  endfunction

  // Seed spacing for a single chirp-z maximum (two grid steps)
  localparam logic [FREQ_W-1:0] SEED_SPREAD = 24'd17476;

  // Register reset values
  localparam logic [3:0]  LIMIT_RESET     = 4'd8;
  localparam logic [15:0] THRESHOLD_RESET = 16'd16;

  // Lane build from the pass schedule
  // Every lane takes chirp-z points, of weight 0 on the data input. Newton job
  // j runs on lane j % lanes, and the jobs G0, G1, G2, Y1, W1, Y2 and W2 have
  // the weights 0, 1, 2, 0, 1, 0 and 1. Only G0 to G2 take the unity input.
  function automatic int lane_max_weight(input int lane, input int lanes);
    int weight;
    lane_max_weight = 0;
    for (int job = 0; job < 7; job++) begin
      case (job)
        1, 4, 6: weight = 1;
        2:       weight = 2;
        default: weight = 0;
      endcase
      if (job % lanes == lane && weight > lane_max_weight) begin
        lane_max_weight = weight;
      end
    end
  endfunction

  function automatic bit lane_takes_unity(input int lane, input int lanes);
    lane_takes_unity = 1'b0;
    for (int job = 0; job < 3; job++) begin
      if (job % lanes == lane) begin
        lane_takes_unity = 1'b1;
      end
    end
  endfunction

endpackage
