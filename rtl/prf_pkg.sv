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

endpackage
