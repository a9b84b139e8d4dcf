// ============================================================================
// prf_fit_convert.sv - lane result to short float conversion
// ============================================================================

module prf_fit_convert (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [39:0] value,
  input  logic [14:0] offset,
  input  logic [5:0]  load_dst,
  output logic        word_valid,
  output logic [5:0]  word_dst,
  output logic [27:0] word
);

  // --------------------------------------------------------------------------
  // Stage 1: offset and magnitude
  // --------------------------------------------------------------------------

  logic signed [40:0] raised;
  logic [39:0]        magnitude;

  assign raised = $signed({value[39], value}) + $signed({26'd0, offset});
  assign magnitude = raised[40] ? 40'(-raised) : raised[39:0];

  logic        held_valid;
  logic [5:0]  held_dst;
  logic        held_sign;
  logic [39:0] held_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid     <= 1'b0;
      held_dst       <= 6'd0;
      held_sign      <= 1'b0;
      held_magnitude <= 40'd0;
    end else begin
      held_valid     <= load;
      held_dst       <= load_dst;
      held_sign      <= raised[40];
      held_magnitude <= magnitude;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: normalization, written by the register file
  // --------------------------------------------------------------------------

  logic [5:0]  lead;
  logic [56:0] aligned;

  always_comb begin
    lead = 6'd0;
    for (int k = 0; k < 40; k++) begin
      if (held_magnitude[k]) begin
        lead = 6'(k);
      end
    end
  end

  assign aligned = {held_magnitude, 17'd0} >> lead;

  assign word_valid = held_valid;
  assign word_dst = held_dst;
  assign word = (held_magnitude == 40'd0) ? 28'd0 : {held_sign, 9'(lead) + 9'd256, aligned[17:0]};

endmodule
