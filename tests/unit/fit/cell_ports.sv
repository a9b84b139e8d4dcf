// ============================================================================
// cell_ports.sv - port list of the clock gate cell, for lint
// ============================================================================

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
