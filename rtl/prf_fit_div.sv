// ============================================================================
// prf_fit_div.sv - fitter divider, one quotient bit per cycle
// ============================================================================

module prf_fit_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [27:0] dividend,
  input  logic [27:0] divisor,
  input  logic [5:0]  start_dst,
  output logic        busy,
  output logic        result_valid,
  output logic [5:0]  result_dst,
  output logic [27:0] quotient
);

  // 20 quotient bits of (dividend << 19) / divisor in cycles 1 to 20 after
  // the start, and the normalized quotient in cycle 21, where the register
  // file captures it.
  localparam logic [4:0] LAST_STEP = 5'd20;

  // Operands, held for the whole division
  logic               operand_enable;
  logic               operand_clk;
  logic               sign;
  logic               zero;
  logic signed [10:0] exp_diff;
  logic [17:0]        divide_by;

  assign operand_enable = start;

  prf_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign       <= 1'b0;
      zero       <= 1'b1;
      exp_diff   <= 11'sd0;
      divide_by  <= 18'd0;
      result_dst <= 6'd0;
    end else begin
      sign       <= dividend[27] ^ divisor[27];
      zero       <= (dividend[17:0] == 18'd0) | (divisor[17:0] == 18'd0);
      exp_diff   <= $signed({2'b00, dividend[26:18]}) - $signed({2'b00, divisor[26:18]});
      divide_by  <= divisor[17:0];
      result_dst <= start_dst;
    end
  end

  // Restoring steps
  // The remainder is held doubled, ready for the next comparison. Both it and
  // the quotient bits shift in every cycle; only the bits of cycles 1 to 20
  // reach the result.
  logic [4:0]  step;
  logic [18:0] remainder;
  logic [19:0] bits;
  logic [19:0] trial;
  logic        take;
  logic [17:0] kept;

  assign trial = {1'b0, remainder} - {2'b00, divide_by};
  assign take = ~trial[19];
  assign kept = take ? trial[17:0] : remainder[17:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= 5'd0;
      remainder <= 19'd0;
      bits      <= 20'd0;
    end else begin
      bits <= {bits[18:0], take};
      if (start) begin
        step      <= 5'd1;
        remainder <= {1'b0, dividend[17:0]};
      end else begin
        remainder <= {kept, 1'b0};
        if (step == LAST_STEP + 5'd1) begin
          step <= 5'd0;
        end else if (step != 5'd0) begin
          step <= step + 5'd1;
        end
      end
    end
  end

  assign busy = step != 5'd0;
  assign result_valid = step == LAST_STEP + 5'd1;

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

  always_comb begin
    if (zero || result_exp < 11'sd1) begin
      quotient = 28'd0;
    end else if (result_exp > 11'sd511) begin
      quotient = {sign, 9'h1ff, 18'h3ffff};
    end else begin
      quotient = {sign, result_exp[8:0], result_mant};
    end
  end

endmodule
