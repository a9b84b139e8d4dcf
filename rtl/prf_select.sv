// ============================================================================
// prf_select.sv - bank read data select and broadcast
// ============================================================================

module prf_select #(
  parameter int NBANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NBANKS-1:0]    bank_sel,
  input  logic [NBANKS*32-1:0] bank_data,
  output logic [31:0]          sample
);

  // Select pipeline, aligned with the read data registers
  logic [NBANKS-1:0] sel_1_q;
  logic [NBANKS-1:0] sel_2_q;
  logic [NBANKS-1:0] sel_3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_1_q <= '0;
      sel_2_q <= '0;
      sel_3_q <= '0;
    end else begin
      sel_1_q <= bank_sel;
      sel_2_q <= sel_1_q;
      sel_3_q <= sel_2_q;
    end
  end

  // AND-OR select
  always_comb begin
    sample = '0;
    for (int bank = 0; bank < NBANKS; bank++) begin
      sample = sample | (bank_data[bank*32 +: 32] & {32{sel_3_q[bank]}});
    end
  end

endmodule
