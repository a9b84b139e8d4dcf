// ============================================================================
// prf_fit_to_int.sv - short float to saturated integer
// ============================================================================

module prf_fit_to_int (
  input  logic [27:0]        word,
  input  logic [16:0]        limit,
  output logic signed [17:0] value
);

  // Truncated toward zero; the magnitude saturates at limit.
  logic [8:0]  shift;
  logic [17:0] shifted;
  logic [16:0] magnitude;

  assign shift = 9'd273 - word[26:18];
  assign shifted = word[17:0] >> shift[4:0];

  always_comb begin
    if (word[17:0] == 18'd0 || word[26:18] <= 9'd255) begin
      magnitude = 17'd0;
    end else if (word[26:18] >= 9'd273 || shifted > {1'b0, limit}) begin
      magnitude = limit;
    end else begin
      magnitude = shifted[16:0];
    end
  end

  assign value = word[27] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

endmodule
