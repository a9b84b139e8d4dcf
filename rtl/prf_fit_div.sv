// ============================================================================
// prf_fit_div.sv - fitter divider, two quotient bits per cycle
// ============================================================================

module prf_fit_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [27:0] dividend,
  input  logic [27:0] divisor,
  output logic        busy,
  output logic [27:0] quotient
);

  // 20 quotient bits of (dividend << 19) / divisor, two per cycle, then one
  // cycle to normalize. The remainder is held doubled, ready for the next
  // comparison.
  localparam logic [3:0] LAST_STEP = 4'd10;

  logic [3:0]         step;
  logic               sign;
  logic               zero;
  logic signed [10:0] exp_diff;
  logic [18:0]        remainder;
  logic [17:0]        divide_by;
  logic [19:0]        bits;

  logic [19:0] trial_first;
  logic        take_first;
  logic [18:0] after_first;
  logic [19:0] trial_second;
  logic        take_second;
  logic [18:0] after_second;

  assign trial_first = {1'b0, remainder} - {2'b00, divide_by};
  assign take_first = ~trial_first[19];
  assign after_first = take_first ? trial_first[18:0] : remainder;
  assign trial_second = {1'b0, after_first[17:0], 1'b0} - {2'b00, divide_by};
  assign take_second = ~trial_second[19];
  assign after_second = take_second ? trial_second[18:0] : {after_first[17:0], 1'b0};

  // Normalization
  logic signed [10:0] result_exp;
  logic [17:0]        result_mant;

  always_comb begin
    if (bits[19]) begin
      result_exp  = exp_diff + 11'sd256;
      result_mant = bits[19:2];
    end else begin
      result_exp  = exp_diff + 11'sd255;
      result_mant = bits[18:1];
    end
  end

  assign busy = step != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= 4'd0;
      sign      <= 1'b0;
      zero      <= 1'b1;
      exp_diff  <= 11'sd0;
      remainder <= 19'd0;
      divide_by <= 18'd0;
      bits      <= 20'd0;
      quotient  <= 28'd0;
    end else if (start) begin
      step      <= 4'd1;
      sign      <= dividend[27] ^ divisor[27];
      zero      <= (dividend[17:0] == 18'd0) | (divisor[17:0] == 18'd0);
      exp_diff  <= $signed({2'b00, dividend[26:18]}) - $signed({2'b00, divisor[26:18]});
      remainder <= {1'b0, dividend[17:0]};
      divide_by <= divisor[17:0];
    end else if (step == LAST_STEP + 4'd1) begin
      step <= 4'd0;
      if (zero || result_exp < 11'sd1) begin
        quotient <= 28'd0;
      end else if (result_exp > 11'sd511) begin
        quotient <= {sign, 9'h1ff, 18'h3ffff};
      end else begin
        quotient <= {sign, result_exp[8:0], result_mant};
      end
    end else if (step != 4'd0) begin
      step      <= step + 4'd1;
      remainder <= {after_second[17:0], 1'b0};
      bits      <= {bits[17:0], take_first, take_second};
    end
  end

endmodule
