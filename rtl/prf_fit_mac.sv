// ============================================================================
// prf_fit_mac.sv - fitter multiply-add pipeline, short float format
// ============================================================================

module prf_fit_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_op,
  input  logic [27:0] operand_x,
  input  logic [27:0] operand_y,
  input  logic        negate_product,
  input  logic [5:0]  start_dst,
  input  logic [27:0] addend,
  input  logic        negate_addend,
  output logic        busy,
  output logic        result_valid,
  output logic [5:0]  result_dst,
  output logic [27:0] result
);

  // --------------------------------------------------------------------------
  // Stage 1: partial products
  // --------------------------------------------------------------------------

  logic        m1_valid;
  logic [5:0]  m1_dst;
  logic        m1_sign;
  logic        m1_zero;
  logic [9:0]  m1_exp_sum;
  logic [26:0] m1_low;
  logic [26:0] m1_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid   <= 1'b0;
      m1_dst     <= 6'd0;
      m1_sign    <= 1'b0;
      m1_zero    <= 1'b1;
      m1_exp_sum <= 10'd0;
      m1_low     <= 27'd0;
      m1_high    <= 27'd0;
    end else begin
      m1_valid   <= start_op;
      m1_dst     <= start_dst;
      m1_sign    <= operand_x[27] ^ operand_y[27] ^ negate_product;
      m1_zero    <= (operand_x[17:0] == 18'd0) | (operand_y[17:0] == 18'd0);
      m1_exp_sum <= {1'b0, operand_x[26:18]} + {1'b0, operand_y[26:18]};
      m1_low     <= operand_x[17:0] * operand_y[8:0];
      m1_high    <= operand_x[17:0] * operand_y[17:9];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: product sum and normalization
  // --------------------------------------------------------------------------

  logic        m2_valid;
  logic [5:0]  m2_dst;
  logic [27:0] m2_product;

  logic [35:0]        product;
  logic signed [10:0] product_exp;
  logic [17:0]        product_mant;

  assign product = {9'd0, m1_low} + {m1_high, 9'd0};

  always_comb begin
    if (product[35]) begin
      product_exp  = $signed({1'b0, m1_exp_sum}) - 11'sd255;
      product_mant = product[35:18];
    end else begin
      product_exp  = $signed({1'b0, m1_exp_sum}) - 11'sd256;
      product_mant = product[34:17];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid   <= 1'b0;
      m2_dst     <= 6'd0;
      m2_product <= 28'd0;
    end else begin
      m2_valid <= m1_valid;
      m2_dst   <= m1_dst;
      if (m1_zero || product_exp < 11'sd1) begin
        m2_product <= 28'd0;
      end else if (product_exp > 11'sd511) begin
        m2_product <= {m1_sign, 9'h1ff, 18'h3ffff};
      end else begin
        m2_product <= {m1_sign, product_exp[8:0], product_mant};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: order by magnitude and align
  // --------------------------------------------------------------------------

  // The addend is read from the register file in this stage, two cycles
  // after the operands, so it is not carried down the pipeline.
  logic        a1_valid;
  logic [5:0]  a1_dst;
  logic        a1_sign;
  logic [8:0]  a1_exp;
  logic        a1_subtract;
  logic [17:0] a1_big;
  logic [19:0] a1_small;

  logic [27:0] signed_addend;
  logic        addend_larger;
  logic [27:0] big_word;
  logic [27:0] small_word;
  logic [8:0]  shift;
  logic [19:0] small_aligned;

  assign signed_addend = {addend[27] ^ (negate_addend & (addend[17:0] != 18'd0)), addend[26:0]};
  assign addend_larger = signed_addend[26:0] > m2_product[26:0];
  assign big_word = addend_larger ? signed_addend : m2_product;
  assign small_word = addend_larger ? m2_product : signed_addend;
  assign shift = big_word[26:18] - small_word[26:18];
  assign small_aligned = (shift < 9'd20) ? ({small_word[17:0], 2'b00} >> shift[4:0]) : 20'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid    <= 1'b0;
      a1_dst      <= 6'd0;
      a1_sign     <= 1'b0;
      a1_exp      <= 9'd0;
      a1_subtract <= 1'b0;
      a1_big      <= 18'd0;
      a1_small    <= 20'd0;
    end else begin
      a1_valid    <= m2_valid;
      a1_dst      <= m2_dst;
      a1_sign     <= big_word[27];
      a1_exp      <= big_word[26:18];
      a1_subtract <= big_word[27] ^ small_word[27];
      a1_big      <= big_word[17:0];
      a1_small    <= small_aligned;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: sum and normalization
  // --------------------------------------------------------------------------

  logic [20:0]        total;
  logic [4:0]         lead;
  logic [20:0]        total_shifted;
  logic signed [10:0] sum_exp;

  assign total = a1_subtract ? {1'b0, a1_big, 2'b00} - {1'b0, a1_small}
                             : {1'b0, a1_big, 2'b00} + {1'b0, a1_small};

  always_comb begin
    lead = 5'd0;
    for (int k = 0; k < 20; k++) begin
      if (total[k]) begin
        lead = 5'(k);
      end
    end
  end

  assign total_shifted = total << (5'd19 - lead);

  always_comb begin
    if (total[20]) begin
      sum_exp = $signed({2'b00, a1_exp}) + 11'sd1;
    end else begin
      sum_exp = $signed({2'b00, a1_exp}) - $signed({6'd0, 5'd19 - lead});
    end
  end

  // The register file captures the sum at the end of this stage.
  assign busy = m1_valid | m2_valid | a1_valid;
  assign result_valid = a1_valid;
  assign result_dst = a1_dst;

  always_comb begin
    if (total == 21'd0 || sum_exp < 11'sd1) begin
      result = 28'd0;
    end else if (sum_exp > 11'sd511) begin
      result = {a1_sign, 9'h1ff, 18'h3ffff};
    end else if (total[20]) begin
      result = {a1_sign, sum_exp[8:0], total[20:3]};
    end else begin
      result = {a1_sign, sum_exp[8:0], total_shifted[19:2]};
    end
  end

endmodule
