// ============================================================================
// prf_reset_sync.sv - reset synchronizer with test bypass
// ============================================================================

module prf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  // Assert at once, release two edges later
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // The reset pin drives the domain directly in test, so that a value
  // shifted into these flops can never reset the domain during capture.
  assign rst_out_n = test_mode ? rst_in_n : sync_q;

endmodule
