// ============================================================================
// prf_fit.sv - two-tone Gauss-Newton fitter
// ============================================================================

module prf_fit
  import prf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  seed_valid,
  output logic                  seed_ready,
  input  logic [FREQ_W-1:0]     seed_f1,
  input  logic [FREQ_W-1:0]     seed_f2,
  input  logic                  seed_two,
  input  logic                  seed_none,
  input  logic [2:0]            seed_bank,
  input  logic [7:0]            seed_bin,
  input  logic [7:0]            seed_tag,
  input  logic [3:0]            seed_limit,
  input  logic [15:0]           seed_threshold,

  output logic                  iter_req,
  output logic [FREQ_W-1:0]     iter_f1,
  output logic [FREQ_W-1:0]     iter_f2,
  output logic                  iter_last,
  input  logic                  iter_ack,
  output logic                  peak_end,
  output logic                  fit_result_pending,

  input  logic                  res_strobe,
  input  logic                  res_chirp,
  input  logic [2:0]            res_pass,
  input  logic [LANES*40-1:0]   res_i,
  input  logic [LANES*40-1:0]   res_q,

  output logic                  fit_valid,
  input  logic                  fit_claim,
  output logic [2:0]            fit_bank,
  output logic [7:0]            fit_tag,
  output logic                  fit_two,
  output logic [2:0]            fit_quality,
  output logic [3:0]            fit_iters,
  output logic [17:0]           fit_range0,
  output logic [15:0]           fit_amp0,
  output logic [11:0]           fit_phase0,
  output logic [17:0]           fit_range1,
  output logic [15:0]           fit_amp1,
  output logic [11:0]           fit_phase1
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int JOBS = 7;
  localparam int PASSES = (JOBS + LANES - 1) / LANES;
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);
  localparam int ITEMS = 2 * LANES;

  localparam logic [15:0] STEP_LIMIT = 16'd16384;
  localparam logic [23:0] WINDOW = 24'd98304;
  localparam logic [8:0]  DET_FLOOR_EXP = 9'd295;
  localparam logic [8:0]  WEAK_EXP_GAP = 9'd6;
  localparam logic [17:0] ANGLE_LEAD = 18'd128;

  localparam logic [2:0] QUALITY_PAIR = 3'd0;
  localparam logic [2:0] QUALITY_ONE = 3'd1;
  localparam logic [2:0] QUALITY_PAIR_LIMIT = 3'd2;
  localparam logic [2:0] QUALITY_ONE_LIMIT = 3'd3;
  localparam logic [2:0] QUALITY_NO_SIGNAL = 3'd4;
  localparam logic [2:0] QUALITY_DIVERGED = 3'd5;

  // Operand codes: kind in bits 5:4 (1 bank A, 2 bank B, 3 multiplier
  // constant, 0 addend constant) and index in bits 3:0. A destination of
  // kind 3 is written to both banks.
  localparam logic [1:0] KIND_A = 2'd1;
  localparam logic [1:0] KIND_B = 2'd2;

  localparam logic [5:0] A0  = 6'h10;
  localparam logic [5:0] A1  = 6'h11;
  localparam logic [5:0] A2  = 6'h12;
  localparam logic [5:0] A3  = 6'h13;
  localparam logic [5:0] A4  = 6'h14;
  localparam logic [5:0] A5  = 6'h15;
  localparam logic [5:0] A6  = 6'h16;
  localparam logic [5:0] A7  = 6'h17;
  localparam logic [5:0] A8  = 6'h18;
  localparam logic [5:0] A9  = 6'h19;
  localparam logic [5:0] A10 = 6'h1a;
  localparam logic [5:0] B0  = 6'h20;
  localparam logic [5:0] B1  = 6'h21;
  localparam logic [5:0] B2  = 6'h22;
  localparam logic [5:0] B3  = 6'h23;
  localparam logic [5:0] B4  = 6'h24;
  localparam logic [5:0] B5  = 6'h25;
  localparam logic [5:0] B6  = 6'h26;
  localparam logic [5:0] B7  = 6'h27;
  localparam logic [5:0] B8  = 6'h28;
  localparam logic [5:0] B9  = 6'h29;
  localparam logic [5:0] AB4 = 6'h34;
  localparam logic [5:0] AB6 = 6'h36;

  localparam logic [5:0] C_ZERO  = 6'h00;
  localparam logic [5:0] C_NG2   = 6'h01;
  localparam logic [5:0] C_U2    = 6'h02;
  localparam logic [5:0] C_ONE   = 6'h30;
  localparam logic [5:0] C_HALF  = 6'h31;
  localparam logic [5:0] C_Q2A   = 6'h32;
  localparam logic [5:0] C_Q2B   = 6'h33;
  localparam logic [5:0] C_TWO   = 6'h34;
  localparam logic [5:0] C_NG    = 6'h35;
  localparam logic [5:0] C_INVNG = 6'h36;
  localparam logic [5:0] C_RC    = 6'h37;
  localparam logic [5:0] C_RS    = 6'h38;
  localparam logic [5:0] C_COS   = 6'h39;
  localparam logic [5:0] C_SIN   = 6'h3a;
  localparam logic [5:0] C_KNG   = 6'h3b;
  localparam logic [5:0] C_KS    = 6'h3c;
  localparam logic [5:0] C_AMP   = 6'h3d;
  localparam logic [5:0] SHIFT   = 6'h3f;

  // Places that the control reads between segments
  localparam logic [5:0] R_DET = A5;
  localparam logic [5:0] R_SQ1 = A8;
  localparam logic [5:0] R_SQ2 = B2;
  localparam logic [5:0] R_DF1 = B9;
  localparam logic [5:0] R_DF2 = B0;
  localparam logic [5:0] R_DFS = B0;
  localparam logic [5:0] R_AMP = B8;

  // Segment entry points
  localparam logic [6:0] L_GRAM      = 7'd0;
  localparam logic [6:0] L_PAIR      = 7'd45;
  localparam logic [6:0] L_SINGLE    = 7'd82;
  localparam logic [6:0] L_AMP_PAIR1 = 7'd90;
  localparam logic [6:0] L_AMP_PAIR2 = 7'd93;
  localparam logic [6:0] L_AMP_ONE1  = 7'd95;
  localparam logic [6:0] L_AMP_ONE2  = 7'd97;
  localparam logic [6:0] L_CORDIC    = 7'd99;

  // Instruction options: {neg_p, neg_c, mode[2:0], end, wait[1:0], after_div}
  localparam logic [8:0] NONE        = 9'b0_0_000_0_00_0;
  localparam logic [8:0] NEG_P       = 9'b1_0_000_0_00_0;
  localparam logic [8:0] NEG_C       = 9'b0_1_000_0_00_0;
  localparam logic [8:0] AMP_START   = 9'b0_0_001_0_00_0;
  localparam logic [8:0] AMP_NEXT    = 9'b0_0_010_0_00_0;
  localparam logic [8:0] CORDIC_X    = 9'b0_0_011_0_00_0;
  localparam logic [8:0] CORDIC_Y    = 9'b0_0_100_0_00_0;
  localparam logic [8:0] CORDIC_LOOP = 9'b0_0_101_0_00_0;
  localparam logic [8:0] END         = 9'b0_0_000_1_00_0;
  localparam logic [8:0] WAIT1       = 9'b0_0_000_0_01_0;
  localparam logic [8:0] WAIT2       = 9'b0_0_000_0_10_0;
  localparam logic [8:0] WAIT3       = 9'b0_0_000_0_11_0;
  localparam logic [8:0] AFTER_DIV   = 9'b0_0_000_0_00_1;

  localparam logic [2:0] MODE_AMP_START   = 3'd1;
  localparam logic [2:0] MODE_AMP_NEXT    = 3'd2;
  localparam logic [2:0] MODE_CORDIC_X    = 3'd3;
  localparam logic [2:0] MODE_CORDIC_Y    = 3'd4;
  localparam logic [2:0] MODE_CORDIC_LOOP = 3'd5;

  // ==========================================================================
  // Microprogram
  // ==========================================================================

  // Word: {div, x[4:0], y[5:0], c[5:0], dst[5:0], options[8:0]}, where x
  // keeps the bank bit and index of its code. An instruction issues after
  // its wait; x and y are read in the issue cycle, c two cycles later.
  function automatic logic [32:0] mac(input logic [5:0] dst, input logic [5:0] x, input logic [5:0] y,
                                      input logic [5:0] c, input logic [8:0] options);
    mac = {1'b0, x[5], x[3:0], y, c, dst, options};
  endfunction

  function automatic logic [32:0] div(input logic [5:0] dst, input logic [5:0] x, input logic [5:0] y,
                                      input logic [8:0] options);
    div = {1'b1, x[5], x[3:0], y, C_ZERO, dst, options};
  endfunction

  function automatic logic [32:0] microcode(input logic [6:0] address);
    case (address)
      // gram
      7'd0:    microcode = mac(B4,  B0,  B0,      C_ZERO, NONE);                // DET.1
      7'd1:    microcode = mac(AB4, B0,  C_HALF,  A0,     NEG_C);               // Q1R.1
      7'd2:    microcode = mac(A2,  B1,  B1,      B4,     NONE);                // DET.2
      7'd3:    microcode = mac(A2,  B1,  C_HALF,  A1,     NEG_C);               // Q1I.1
      7'd4:    microcode = mac(A3,  B4,  B4,      C_ZERO, WAIT1);               // T0.1
      7'd5:    microcode = mac(A5,  A2,  C_ONE,   C_NG2,  NEG_P);               // DET
      7'd6:    microcode = mac(A6,  A2,  A2,      A3,     NONE);                // T2.1
      7'd7:    microcode = mac(B5,  B4,  A2,      C_ZERO, NONE);                // T1.1
      7'd8:    microcode = mac(B5,  B0,  C_Q2A,   C_ZERO, NONE);                // Q2R.1
      7'd9:    microcode = div(B7,  A5,  C_NG,            NONE);                // P
      7'd10:   microcode = mac(A0,  A2,  A2,      A3,     NEG_P);               // T0.2
      7'd11:   microcode = mac(A3,  B5,  C_TWO,   C_ZERO, NONE);                // T1.2
      7'd12:   microcode = mac(A1,  B1,  C_Q2A,   C_ZERO, NONE);                // Q2I.1
      7'd13:   microcode = mac(B5,  A0,  C_Q2B,   B5,     NONE);                // Q2R.2
      7'd14:   microcode = mac(A1,  A0,  B0,      C_ZERO, NONE);                // T3.1
      7'd15:   microcode = mac(B3,  A1,  C_Q2B,   A1,     NONE);                // Q2I.2
      7'd16:   microcode = mac(B3,  A3,  B0,      C_ZERO, NONE);                // T4.1
      7'd17:   microcode = mac(B3,  B3,  C_TWO,   B3,     NONE);                // Q2I.3
      7'd18:   microcode = mac(B6,  A0,  B1,      B3,     NEG_P);               // T4.2
      7'd19:   microcode = mac(A0,  A5,  C_KNG,   C_ZERO, NONE);                // KP.1
      7'd20:   microcode = mac(B2,  A3,  B1,      A1,     WAIT1);               // T3.2
      7'd21:   microcode = mac(A1,  B2,  C_TWO,   B5,     NONE);                // Q2R.3
      7'd22:   microcode = mac(A3,  B1,  C_RC,    C_ZERO, NONE);                // RI.1
      7'd23:   microcode = mac(B0,  B0,  C_RC,    C_ZERO, WAIT1);               // RR.1
      7'd24:   microcode = mac(B5,  B0,  C_RS,    A3,     NEG_P);               // RI
      7'd25:   microcode = mac(B8,  B1,  C_RS,    B0,     WAIT1);               // RR
      7'd26:   microcode = mac(B0,  A6,  B7,      C_ZERO, WAIT2);               // T2.2
      7'd27:   microcode = mac(A3,  B7,  C_INVNG, C_ZERO, NONE);                // PN
      7'd28:   microcode = mac(B0,  B7,  C_COS,   C_ZERO, NONE);                // PC
      7'd29:   microcode = mac(B1,  B7,  C_SIN,   C_ZERO, NONE);                // PS
      7'd30:   microcode = mac(B2,  B0,  C_ONE,   C_U2,   NEG_P);               // BETA
      7'd31:   microcode = mac(B3,  B2,  A3,      A1,     NONE);                // Q2R.4
      7'd32:   microcode = mac(B2,  B6,  A3,      B3,     NONE);                // Q2I.4
      7'd33:   microcode = div(B0,  B2,  C_ONE,           WAIT2);               // IB
      7'd34:   microcode = mac(B0,  A2,  B0,      C_ZERO, NONE);                // T1.3
      7'd35:   microcode = mac(B0,  A4,  B0,      C_ZERO, NONE);                // T0.3
      7'd36:   microcode = mac(B4,  A4,  B1,      B0,     NEG_P);               // Q1I
      7'd37:   microcode = mac(A6,  A2,  B1,      B0,     NONE);                // Q1R
      7'd38:   microcode = mac(A0,  B0,  C_COS,   C_ZERO, AFTER_DIV);           // BC
      7'd39:   microcode = mac(A1,  B0,  C_SIN,   C_ZERO, NONE);                // BS
      7'd40:   microcode = mac(B6,  A0,  B0,      C_ZERO, NONE);                // KP
      7'd41:   microcode = mac(A0,  B3,  A0,      C_ZERO, WAIT1);               // T0.5
      7'd42:   microcode = mac(A0,  B2,  A0,      C_ZERO, NONE);                // T1.5
      7'd43:   microcode = mac(B2,  B2,  A1,      A0,     NONE);                // Q2R
      7'd44:   microcode = mac(A7,  B3,  A1,      A0,     NEG_P | END);         // Q2I
      // pair
      7'd45:   microcode = mac(A8,  B8,  A0,      A3,     NEG_P);               // B2R.1
      7'd46:   microcode = mac(B3,  B8,  A3,      A0,     NEG_P);               // B1R.1
      7'd47:   microcode = mac(A9,  B8,  A4,      A1,     NEG_P | WAIT2);       // B1I.1
      7'd48:   microcode = mac(B3,  B5,  A4,      B3,     NEG_P);               // B1R
      7'd49:   microcode = mac(B9,  A4,  C_HALF,  A5,     NEG_C | WAIT1);       // V2I
      7'd50:   microcode = mac(A5,  B5,  A1,      A8,     NONE);                // B2R
      7'd51:   microcode = mac(A8,  B3,  B3,      C_ZERO, NONE);                // SQ1.1
      7'd52:   microcode = mac(A9,  B8,  A1,      A4,     NEG_P | WAIT1);       // B2I.1
      7'd53:   microcode = mac(B5,  B5,  A3,      A9,     NONE);                // B1I
      7'd54:   microcode = mac(A9,  B5,  A0,      A9,     NEG_P | WAIT2);       // B2I
      7'd55:   microcode = mac(B8,  B3,  A5,      C_ZERO, NONE);                // TR.1
      7'd56:   microcode = mac(A8,  B5,  B5,      A8,     NONE);                // SQ1
      7'd57:   microcode = mac(A10, B5,  A5,      C_ZERO, NONE);                // TI.1
      7'd58:   microcode = mac(A10, B5,  A9,      B8,     WAIT1);               // TR
      7'd59:   microcode = mac(B8,  B3,  A9,      A10,    NEG_P);               // TI
      7'd60:   microcode = mac(B2,  A5,  A5,      C_ZERO, NONE);                // SQ2.1
      7'd61:   microcode = mac(B2,  A9,  A9,      B2,     WAIT1);               // SQ2
      7'd62:   microcode = mac(A7,  A10, B2,      C_ZERO, NONE);                // H12.1
      7'd63:   microcode = mac(A7,  A1,  C_HALF,  B0,     NEG_C);               // V1I
      7'd64:   microcode = mac(B0,  B8,  A7,      A7,     NEG_P);               // H12
      7'd65:   microcode = mac(A2,  A0,  C_HALF,  A2,     NEG_C);               // V1R
      7'd66:   microcode = mac(A6,  A8,  B2,      C_ZERO, WAIT2);               // DETH.1
      7'd67:   microcode = mac(B4,  A10, B4,      C_ZERO, NONE);                // S.1
      7'd68:   microcode = mac(A6,  B0,  B0,      A6,     NEG_P);               // DETH
      7'd69:   microcode = mac(A6,  B8,  A6,      B4,     NONE);                // S
      7'd70:   microcode = mac(B1,  A3,  C_HALF,  B1,     NEG_C | WAIT1);       // V2R
      7'd71:   microcode = div(B0,  A6,  B6,              NONE);                // KD
      7'd72:   microcode = mac(A6,  B3,  A7,      A6,     WAIT1);               // GRAD1.1
      7'd73:   microcode = mac(B4,  A5,  B9,      A6,     NEG_C);               // GRAD2.1
      7'd74:   microcode = mac(A2,  B5,  A2,      A6,     NEG_P | WAIT2);       // GRAD1
      7'd75:   microcode = mac(AB6, A9,  B1,      B4,     NEG_P);               // GRAD2
      7'd76:   microcode = mac(A2,  B2,  A2,      C_ZERO, WAIT2);               // N1.1
      7'd77:   microcode = mac(A2,  A8,  B6,      C_ZERO, NONE);                // N2.1
      7'd78:   microcode = mac(A2,  B0,  A6,      A2,     NEG_P);               // N1
      7'd79:   microcode = mac(A6,  B0,  A2,      A2,     NEG_P);               // N2
      7'd80:   microcode = mac(B9,  A2,  B0,      C_ZERO, AFTER_DIV);           // DF1
      7'd81:   microcode = mac(B0,  A6,  B0,      C_ZERO, END);                 // DF2
      // single
      7'd82:   microcode = mac(A3,  A0,  A0,      C_ZERO, NONE);                // E.1
      7'd83:   microcode = mac(B0,  A1,  C_HALF,  B0,     NEG_C);               // U1I
      7'd84:   microcode = mac(A2,  A1,  A1,      A3,     NONE);                // E
      7'd85:   microcode = mac(B1,  A0,  C_HALF,  A2,     NEG_C);               // U1R
      7'd86:   microcode = div(A2,  A2,  C_KS,            WAIT2);               // KE
      7'd87:   microcode = mac(A2,  B0,  A0,      C_ZERO, NONE);                // F.1
      7'd88:   microcode = mac(B0,  B1,  A1,      A2,     NEG_P | WAIT1);       // F
      7'd89:   microcode = mac(B0,  B0,  A2,      C_ZERO, AFTER_DIV | END);     // DFS
      // amp pair1
      7'd90:   microcode = mac(A6,  B7,  C_ONE,   C_ZERO, NONE);                // PA
      7'd91:   microcode = mac(B1,  B3,  A6,      C_ZERO, AMP_START | WAIT3);   // XC
      7'd92:   microcode = mac(B2,  B5,  A6,      C_ZERO, AMP_NEXT);            // YC
      // amp pair2
      7'd93:   microcode = mac(B1,  A5,  B7,      C_ZERO, AMP_START);           // XC
      7'd94:   microcode = mac(B2,  A9,  B7,      C_ZERO, AMP_NEXT);            // YC
      // amp one1
      7'd95:   microcode = mac(B1,  A0,  C_INVNG, C_ZERO, AMP_START);           // XC
      7'd96:   microcode = mac(B2,  A1,  C_INVNG, C_ZERO, AMP_NEXT);            // YC
      // amp one2
      7'd97:   microcode = mac(B1,  A3,  C_INVNG, C_ZERO, AMP_START);           // XC
      7'd98:   microcode = mac(B2,  A4,  C_INVNG, C_ZERO, AMP_NEXT);            // YC
      // cordic
      7'd99:   microcode = mac(B4,  B2,  SHIFT,   B1,     CORDIC_X | WAIT3);    // XN
      7'd100:  microcode = mac(B6,  B1,  SHIFT,   B2,     CORDIC_Y);            // YN
      7'd101:  microcode = mac(B1,  B6,  SHIFT,   B4,     CORDIC_X | WAIT3);    // XC
      7'd102:  microcode = mac(B2,  B4,  SHIFT,   B6,     CORDIC_LOOP);         // YC
      7'd103:  microcode = mac(B8,  B1,  C_AMP,   C_ZERO, WAIT2 | END);         // AMP
      default: microcode = mac(C_ZERO, A0, A0, C_ZERO, END);
    endcase
  endfunction

  function automatic logic [27:0] multiplier_constant(input logic [5:0] code);
    case (code)
      C_ONE:   multiplier_constant = 28'h4020000;
      C_HALF:  multiplier_constant = 28'h41bfc00;
      C_Q2A:   multiplier_constant = 28'h437f804;
      C_Q2B:   multiplier_constant = 28'hc1ff800;
      C_TWO:   multiplier_constant = 28'h4060000;
      C_NG:    multiplier_constant = 28'h457ff80;
      C_INVNG: multiplier_constant = 28'h3aa0040;
      C_RC:    multiplier_constant = 28'h3aa003f;
      C_RS:    multiplier_constant = 28'h38724a3;
      C_COS:   multiplier_constant = 28'h3fffffe;
      C_SIN:   multiplier_constant = 28'h3df243f;
      C_KNG:   multiplier_constant = 28'h3fe8c37;
      C_KS:    multiplier_constant = 28'h423d1dc;
      C_AMP:   multiplier_constant = 28'h4366dd3;
      default: multiplier_constant = 28'd0;
    endcase
  endfunction

  function automatic logic [27:0] addend_constant(input logic [5:0] code);
    case (code)
      C_NG2:   addend_constant = 28'h4afff00;
      C_U2:    addend_constant = 28'h48aaa52;
      default: addend_constant = 28'd0;
    endcase
  endfunction

  // CORDIC angles atan(2^-i) in units of 2^-18 cycle
  function automatic logic [17:0] atan_step(input logic [3:0] index);
    case (index)
      4'd0:   atan_step = 18'd32768;
      4'd1:   atan_step = 18'd19344;
      4'd2:   atan_step = 18'd10221;
      4'd3:   atan_step = 18'd5188;
      4'd4:   atan_step = 18'd2604;
      4'd5:   atan_step = 18'd1303;
      4'd6:   atan_step = 18'd652;
      4'd7:   atan_step = 18'd326;
      4'd8:   atan_step = 18'd163;
      4'd9:   atan_step = 18'd81;
      4'd10:  atan_step = 18'd41;
      4'd11:  atan_step = 18'd20;
      4'd12:  atan_step = 18'd10;
      4'd13:  atan_step = 18'd5;
      4'd14:  atan_step = 18'd3;
      4'd15:  atan_step = 18'd1;
      default: atan_step = 18'd0;
    endcase
  endfunction

  // Places of the converted lane results, by job and part
  function automatic logic [5:0] job_place(input logic [2:0] job, input logic part);
    case ({job, part})
      {3'd0, 1'b0}: job_place = B0;
      {3'd0, 1'b1}: job_place = B1;
      {3'd1, 1'b0}: job_place = A0;
      {3'd1, 1'b1}: job_place = A1;
      {3'd2, 1'b0}: job_place = B2;
      {3'd2, 1'b1}: job_place = B3;
      {3'd3, 1'b0}: job_place = A0;
      {3'd3, 1'b1}: job_place = A1;
      {3'd4, 1'b0}: job_place = A2;
      {3'd4, 1'b1}: job_place = B0;
      {3'd5, 1'b0}: job_place = A3;
      {3'd5, 1'b1}: job_place = A4;
      {3'd6, 1'b0}: job_place = B1;
      {3'd6, 1'b1}: job_place = A5;
      default: job_place = C_ZERO;
    endcase
  endfunction

  // ==========================================================================
  // Control state
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    WAIT_PASS,
    CONVERT,
    GRAM,
    SOLVE,
    WEAK,
    STEP1,
    TONE1,
    TONE2,
    DECIDE,
    BIAS_READ,
    BIAS,
    AMPLITUDE,
    AMP_READ,
    AMP_STORE
  } state_t;

  state_t state_q;

  // Datapath clock, running while a peak is in the fitter
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = state_q != IDLE;

  prf_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        run_start;
  logic [6:0]  run_label;
  logic        running_q;
  logic [30:0] uop_q;
  logic [6:0]  pc_q;
  logic [1:0]  wait_q;
  logic        run_done;

  logic        uop_div;
  logic        uop_x_bank;
  logic [3:0]  uop_x_index;
  logic [5:0]  uop_y;
  logic [5:0]  uop_c;
  logic [5:0]  uop_dst;
  logic        uop_neg_p;
  logic        uop_neg_c;
  logic [2:0]  uop_mode;
  logic        uop_end;
  logic        uop_after_div;

  // The wait field goes to its counter and is not kept in the word
  assign {uop_div, uop_x_bank, uop_x_index, uop_y, uop_c, uop_dst, uop_neg_p, uop_neg_c, uop_mode, uop_end,
          uop_after_div} = uop_q;

  logic div_busy;
  logic mac_busy;
  logic issue;
  logic issue_mac;
  logic issue_div;

  assign issue = running_q && wait_q == 2'd0 && !(uop_after_div && div_busy);
  assign issue_mac = issue && !uop_div;
  assign issue_div = issue && uop_div;

  // Loop count of the CORDIC
  logic [3:0] count_q;
  logic [3:0] count_next;
  logic       counts;

  assign counts = uop_mode == MODE_CORDIC_Y || uop_mode == MODE_CORDIC_LOOP;

  always_comb begin
    count_next = count_q;
    if (uop_mode == MODE_AMP_START) begin
      count_next = 4'd0;
    end else if (counts) begin
      count_next = count_q + 4'd1;
    end
  end

  logic        take_branch;
  logic        load_word;
  logic [6:0]  fetch_address;
  logic [32:0] fetched;

  assign take_branch = uop_mode == MODE_AMP_NEXT || (uop_mode == MODE_CORDIC_LOOP && count_next != 4'd0);
  assign load_word = run_start || (issue && !uop_end);
  assign fetch_address = run_start ? run_label : (take_branch ? L_CORDIC : pc_q);
  assign fetched = microcode(fetch_address);

  logic word_clk;

  prf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load_word),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      uop_q <= 31'd0;
      pc_q  <= 7'd0;
    end else begin
      uop_q <= {fetched[32:3], fetched[0]};
      pc_q  <= fetch_address + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      wait_q    <= 2'd0;
    end else begin
      if (run_start) begin
        running_q <= 1'b1;
      end else if (issue && uop_end) begin
        running_q <= 1'b0;
      end
      if (load_word) begin
        wait_q <= fetched[2:1];
      end else if (running_q && wait_q != 2'd0) begin
        wait_q <= wait_q - 2'd1;
      end
    end
  end

  assign run_done = !running_q && !mac_busy && !div_busy;

  // The addend code follows its instruction for two cycles
  logic [5:0] addend_code_q [2];
  logic [1:0] negate_addend_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_code_q[0] <= C_ZERO;
      addend_code_q[1] <= C_ZERO;
      negate_addend_q  <= 2'd0;
    end else begin
      addend_code_q[0] <= issue_mac ? uop_c : C_ZERO;
      addend_code_q[1] <= addend_code_q[0];
      negate_addend_q  <= {negate_addend_q[0], issue_mac & uop_neg_c};
    end
  end

  // ==========================================================================
  // Register banks
  // ==========================================================================

  // Each word has its own clock gate, so a word loads without a hold
  // multiplexer. At most one of the pipeline, the divider and the converter
  // writes in a cycle.
  logic [27:0] bank_a [11];
  logic [27:0] bank_b [10];
  logic [27:0] write_word;
  logic [5:0]  write_dst;

  for (genvar r = 0; r < 11; r++) begin : g_word_a
    logic word_a_clk;

    prf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_dst[4] && write_dst[3:0] == 4'(r)),
      .test_enable (test_enable),
      .gated_clk   (word_a_clk)
    );

    logic [27:0] word_q;

    always_ff @(posedge word_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= 28'd0;
      end else begin
        word_q <= write_word;
      end
    end

    assign bank_a[r] = word_q;
  end

  for (genvar r = 0; r < 10; r++) begin : g_word_b
    logic word_b_clk;

    prf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_dst[5] && write_dst[3:0] == 4'(r)),
      .test_enable (test_enable),
      .gated_clk   (word_b_clk)
    );

    logic [27:0] word_q;

    always_ff @(posedge word_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= 28'd0;
      end else begin
        word_q <= write_word;
      end
    end

    assign bank_b[r] = word_q;
  end

  // Read ports
  // The word selects of both ports are decoded a cycle ahead, so that a read
  // starts at the clock edge. A port serves the addend of the instruction
  // issued two cycles earlier, or the operand in its bank of the instruction
  // in the word register, or the control between segments. The schedule
  // keeps the first two apart.
  logic        control_read;
  logic [3:0]  control_index_a;
  logic [3:0]  control_index_b;
  logic        next_x_bank;
  logic [3:0]  next_x_index;
  logic [3:0]  next_y_index;
  logic [3:0]  next_index_a;
  logic [3:0]  next_index_b;
  logic [10:0] select_a_q;
  logic [9:0]  select_b_q;
  logic [1:0]  addend_kind;
  logic [27:0] port_a;
  logic [27:0] port_b;

  assign addend_kind = addend_code_q[1][5:4];
  assign next_x_bank = load_word ? fetched[31] : uop_x_bank;
  assign next_x_index = load_word ? fetched[30:27] : uop_x_index;
  assign next_y_index = load_word ? fetched[24:21] : uop_y[3:0];

  always_comb begin
    if (control_read) begin
      next_index_a = control_index_a;
      next_index_b = control_index_b;
    end else begin
      next_index_a = next_x_bank ? next_y_index : next_x_index;
      next_index_b = next_x_bank ? next_x_index : next_y_index;
      if (addend_code_q[0][5:4] == KIND_A) begin
        next_index_a = addend_code_q[0][3:0];
      end
      if (addend_code_q[0][5:4] == KIND_B) begin
        next_index_b = addend_code_q[0][3:0];
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_a_q <= 11'd0;
      select_b_q <= 10'd0;
    end else begin
      for (int r = 0; r < 11; r++) begin
        select_a_q[r] <= next_index_a == 4'(r);
      end
      for (int r = 0; r < 10; r++) begin
        select_b_q[r] <= next_index_b == 4'(r);
      end
    end
  end

  always_comb begin
    port_a = 28'd0;
    port_b = 28'd0;
    for (int r = 0; r < 11; r++) begin
      port_a = port_a | ({28{select_a_q[r]}} & bank_a[r]);
    end
    for (int r = 0; r < 10; r++) begin
      port_b = port_b | ({28{select_b_q[r]}} & bank_b[r]);
    end
  end

  // Operands
  logic [27:0] operand_x;
  logic [27:0] operand_y;
  logic [27:0] addend;
  logic [27:0] shift_word;

  assign shift_word = {1'b0, 9'd256 - {5'd0, count_q}, 18'h20000};
  assign operand_x = uop_x_bank ? port_b : port_a;

  always_comb begin
    case (uop_y[5:4])
      KIND_A:  operand_y = port_a;
      KIND_B:  operand_y = port_b;
      default: operand_y = (uop_y == SHIFT) ? shift_word : multiplier_constant(uop_y);
    endcase
  end

  always_comb begin
    case (addend_kind)
      KIND_A:  addend = port_a;
      KIND_B:  addend = port_b;
      default: addend = addend_constant(addend_code_q[1]);
    endcase
  end

  // ==========================================================================
  // Multiply-add pipeline, divider and CORDIC angle
  // ==========================================================================

  logic        flag_q;
  logic        flag;
  logic        negate;
  logic [17:0] angle_q;
  logic [17:0] angle_init;
  logic        angle_load;
  logic        turn_q;
  logic        rotate_q;
  logic [3:0]  rotate_index_q;

  assign flag = (uop_mode == MODE_AMP_START || uop_mode == MODE_CORDIC_X) ? operand_x[27] : flag_q;
  assign negate = uop_neg_p ^ (flag && (uop_mode == MODE_AMP_START || uop_mode == MODE_AMP_NEXT ||
                                        uop_mode == MODE_CORDIC_X)) ^ (!flag && counts);

  // The angle follows its instruction by a cycle, taking the flag from its
  // register, which keeps the operand sign off the angle adder.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q         <= 1'b0;
      count_q        <= 4'd0;
      turn_q         <= 1'b0;
      rotate_q       <= 1'b0;
      rotate_index_q <= 4'd0;
      angle_q        <= 18'd0;
    end else begin
      if (issue_mac) begin
        flag_q         <= flag;
        count_q        <= count_next;
        rotate_index_q <= count_q;
      end
      turn_q   <= issue_mac && uop_mode == MODE_AMP_START;
      rotate_q <= issue_mac && uop_mode == MODE_CORDIC_X;
      if (angle_load) begin
        angle_q <= angle_init;
      end else if (turn_q) begin
        angle_q <= {angle_q[17] ^ flag_q, angle_q[16:0]};
      end else if (rotate_q) begin
        angle_q <= flag_q ? angle_q - atan_step(rotate_index_q) : angle_q + atan_step(rotate_index_q);
      end
    end
  end

  logic        mac_valid;
  logic [5:0]  mac_dst;
  logic [27:0] mac_result;

  prf_fit_mac u_mac (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .start_op       (issue_mac),
    .operand_x      (operand_x),
    .operand_y      (operand_y),
    .negate_product (negate),
    .start_dst      (uop_dst),
    .addend         (addend),
    .negate_addend  (negate_addend_q[1]),
    .busy           (mac_busy),
    .result_valid   (mac_valid),
    .result_dst     (mac_dst),
    .result         (mac_result)
  );

  logic        div_valid;
  logic [5:0]  div_dst;
  logic [27:0] quotient;

  prf_fit_div u_div (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (issue_div),
    .dividend     (operand_y),
    .divisor      (operand_x),
    .start_dst    (uop_dst),
    .busy         (div_busy),
    .result_valid (div_valid),
    .result_dst   (div_dst),
    .quotient     (quotient)
  );

  // ==========================================================================
  // Lane result conversion
  // ==========================================================================

  // The lane floors every product, a mean error of half an LSB per sample.
  // The data sums are raised by that mean (C0 by 128, C1 by 16320) so that
  // the centred sums built from them stay unbiased.
  function automatic logic [14:0] job_offset(input logic [2:0] job);
    case (job)
      3'd3, 3'd5: job_offset = 15'd128;
      3'd4, 3'd6: job_offset = 15'd16320;
      default:    job_offset = 15'd0;
    endcase
  endfunction

  logic [2:0]  pass_q;
  logic [4:0]  item_q;
  logic [4:0]  item_lane;
  logic [5:0]  item_job;
  logic        items_done;
  logic [39:0] item_value;
  logic        convert_load;

  assign item_lane = item_q >> 1;
  assign item_job = 6'(pass_q) * 6'(LANES) + {1'b0, item_lane};
  assign items_done = item_q >= 5'(ITEMS) || item_job >= 6'(JOBS);

  always_comb begin
    item_value = 40'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (item_lane == 5'(lane)) begin
        item_value = item_q[0] ? res_q[lane*40 +: 40] : res_i[lane*40 +: 40];
      end
    end
  end

  logic        convert_valid;
  logic [5:0]  convert_dst;
  logic [27:0] convert_word;

  prf_fit_convert u_convert (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .load       (convert_load),
    .value      (item_value),
    .offset     (job_offset(item_job[2:0])),
    .load_dst   (job_place(item_job[2:0], item_q[0])),
    .word_valid (convert_valid),
    .word_dst   (convert_dst),
    .word       (convert_word)
  );

  // Write port
  assign write_dst = ({6{mac_valid}} & mac_dst) | ({6{div_valid}} & div_dst) | ({6{convert_valid}} & convert_dst);
  assign write_word = ({28{mac_valid}} & mac_result) | ({28{div_valid}} & quotient) |
                      ({28{convert_valid}} & convert_word);

  // ==========================================================================
  // Steps and decisions
  // ==========================================================================

  // The control reads whole words on port B into a saturated integer, which
  // is registered every cycle and used in the cycle after the read.
  logic signed [17:0] to_int_value;
  logic signed [17:0] value_q;

  prf_fit_to_int u_to_int (
    .word   (port_b),
    .limit  ((state_q == AMP_READ) ? 17'd65535 : 17'(STEP_LIMIT)),
    .value  (to_int_value)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_q <= 18'sd0;
    end else begin
      value_q <= to_int_value;
    end
  end

  // Peak settings, loaded with the seeds
  logic        seed_accept;
  logic        peak_clk;
  logic [2:0]  bank_q;
  logic [7:0]  bin_q;
  logic [7:0]  tag_q;
  logic [3:0]  limit_q;
  logic [15:0] threshold_q;

  assign seed_ready = state_q == IDLE && !fit_valid;
  assign seed_accept = seed_valid && seed_ready;

  prf_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (seed_accept),
    .test_enable (test_enable),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q      <= 3'd0;
      bin_q       <= 8'd0;
      tag_q       <= 8'd0;
      limit_q     <= 4'd8;
      threshold_q <= 16'd0;
    end else begin
      bank_q      <= seed_bank;
      bin_q       <= seed_bin;
      tag_q       <= seed_tag;
      limit_q     <= (seed_limit == 4'd0 || seed_limit > 4'd8) ? 4'd8 : seed_limit;
      threshold_q <= seed_threshold;
    end
  end

  // One tone per cycle: the new frequency, whether it has left the window
  // and whether its step is below the threshold
  logic [FREQ_W-1:0] freq1_q;
  logic [FREQ_W-1:0] freq2_q;
  logic [FREQ_W-1:0] tone_next;
  logic [FREQ_W-1:0] tone_offset;
  logic              tone_outside;
  logic              tone_small;
  logic [17:0]       step_magnitude;

  assign tone_next = ((state_q == TONE2) ? freq2_q : freq1_q) + FREQ_W'(value_q);
  assign tone_offset = tone_next - {bin_q, 16'd0};
  assign tone_outside = $signed(tone_offset) > $signed(WINDOW) || $signed(tone_offset) < -$signed(WINDOW);
  assign step_magnitude = value_q[17] ? 18'(-value_q) : 18'(value_q);
  assign tone_small = step_magnitude < {2'b00, threshold_q};

  logic       single_q;
  logic       gram_done_q;
  logic       gram_check_q;
  logic       weak1_q;
  logic       weak2_q;
  logic       outside1_q;
  logic       outside2_q;
  logic       small1_q;
  logic       small2_q;
  logic [3:0] iteration_q;

  logic              one_target;
  logic              keep_second;
  logic [FREQ_W-1:0] kept;
  logic              diverged;
  logic              converged;
  logic              final_iteration;
  logic              swap;

  assign one_target = single_q || weak1_q || weak2_q;
  assign keep_second = !single_q && weak1_q;
  assign kept = keep_second ? freq2_q : freq1_q;
  assign diverged = one_target ? (keep_second ? outside2_q : outside1_q) : (outside1_q || outside2_q);
  assign converged = one_target ? (keep_second ? small2_q : small1_q) : (small1_q && small2_q);
  assign final_iteration = iteration_q >= limit_q;
  assign swap = freq2_q[23:6] < freq1_q[23:6];

  assign iter_f1 = freq1_q;
  assign iter_f2 = single_q ? freq1_q : freq2_q;
  assign iter_last = final_iteration;

  // Gram floor and weak tone, from the exponents on the two ports
  logic merged;
  logic weak_first;
  logic weak_second;

  assign merged = port_a[27] || port_a[17:0] == 18'd0 || port_a[26:18] < DET_FLOOR_EXP;
  assign weak_first = {1'b0, port_b[26:18]} >= {1'b0, port_a[26:18]} + {1'b0, WEAK_EXP_GAP};
  assign weak_second = {1'b0, port_a[26:18]} >= {1'b0, port_b[26:18]} + {1'b0, WEAK_EXP_GAP};

  // The amplitude was solved before the last step; its phase at n = 0 moves
  // by 127.5 times that step, floor(255 * step / 128) in units of 2^-18
  // cycle, which is 2 * step - ceil(step / 128).
  logic signed [17:0] step_by_128;

  assign step_by_128 = (value_q + 18'sd127) >>> 7;
  assign angle_init = 18'(step_by_128) - 18'(value_q <<< 1) - ANGLE_LEAD;

  // ==========================================================================
  // Results
  // ==========================================================================

  // A peak without signal is reported at its coarse bin, a diverged peak at
  // the middle of its seeds. The middle is formed while the first iteration
  // is requested, when the frequencies still hold the seeds.
  logic              first_request;
  logic [FREQ_W-1:0] seed_middle;

  assign first_request = state_q == REQUEST && iteration_q == 4'd1;
  assign seed_middle = freq1_q + ((freq2_q - freq1_q) >> 1);

  logic        stop;
  logic        range_load;
  logic        range_clk;
  logic        target_q;
  logic        swap_q;
  logic        amp_store;
  logic        slot;
  logic [27:0] slot_word;

  assign stop = state_q == DECIDE && !diverged && (final_iteration || converged);
  assign range_load = seed_accept || first_request || stop;

  prf_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (range_load),
    .test_enable (test_enable),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_range0 <= 18'd0;
      fit_range1 <= 18'd0;
    end else if (state_q == IDLE) begin
      fit_range0 <= {seed_bin, 10'd0};
      fit_range1 <= 18'd0;
    end else if (first_request) begin
      fit_range0 <= seed_middle[23:6];
    end else if (one_target) begin
      fit_range0 <= kept[23:6];
    end else begin
      fit_range0 <= swap ? freq2_q[23:6] : freq1_q[23:6];
      fit_range1 <= swap ? freq1_q[23:6] : freq2_q[23:6];
    end
  end

  // Amplitude and phase of each target, zero until written
  assign amp_store = state_q == AMP_STORE;
  assign slot = fit_two && (target_q ^ swap_q);
  assign slot_word = amp_store ? {16'(value_q), 12'((angle_q + 18'd32) >> 6)} : 28'd0;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;
    logic [27:0] slot_q;

    prf_clock_gate u_gate (
      .clk         (clk),
      .enable      (seed_accept || (amp_store && slot == 1'(s))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= 28'd0;
      end else begin
        slot_q <= slot_word;
      end
    end

    if (s == 0) begin : g_first
      assign {fit_amp0, fit_phase0} = slot_q;
    end else begin : g_second
      assign {fit_amp1, fit_phase1} = slot_q;
    end
  end

  assign fit_bank = bank_q;
  assign fit_tag = tag_q;
  assign fit_iters = iteration_q;
  assign fit_result_pending = fit_valid;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic gram_due;

  assign gram_due = !single_q && !gram_done_q && (items_done || item_job >= 6'd3);
  assign convert_load = state_q == CONVERT && !gram_due && !items_done;
  assign angle_load = state_q == BIAS;

  // The control names the words it reads one cycle ahead, in the cycle that
  // enters the reading state.
  always_comb begin
    control_read = 1'b0;
    control_index_a = R_DET[3:0];
    control_index_b = R_DF2[3:0];
    case (state_q)
      GRAM: begin
        control_read = run_done;
      end
      SOLVE: begin
        control_read = run_done;
        control_index_a = R_SQ1[3:0];
        control_index_b = single_q ? R_DFS[3:0] : R_SQ2[3:0];
      end
      WEAK: begin
        control_read = 1'b1;
        control_index_b = R_DF1[3:0];
      end
      STEP1: begin
        control_read = 1'b1;
      end
      DECIDE: begin
        control_read = stop;
        if (!keep_second) begin
          control_index_b = single_q ? R_DFS[3:0] : R_DF1[3:0];
        end
      end
      AMP_STORE: begin
        control_read = 1'b1;
      end
      AMPLITUDE: begin
        control_read = run_done;
        control_index_b = R_AMP[3:0];
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    run_start = 1'b0;
    run_label = L_GRAM;
    case (state_q)
      CONVERT: begin
        if (!convert_valid) begin
          if (gram_due) begin
            run_start = 1'b1;
            run_label = L_GRAM;
          end else if (items_done && pass_q == LAST_PASS) begin
            run_start = 1'b1;
            run_label = single_q ? L_SINGLE : L_PAIR;
          end
        end
      end
      BIAS: begin
        run_start = 1'b1;
        if (fit_two) begin
          run_label = target_q ? L_AMP_PAIR2 : L_AMP_PAIR1;
        end else begin
          run_label = keep_second ? L_AMP_ONE2 : L_AMP_ONE1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      freq1_q     <= '0;
      freq2_q     <= '0;
      iteration_q <= 4'd0;
      single_q    <= 1'b0;
      gram_done_q <= 1'b0;
      gram_check_q <= 1'b0;
      pass_q      <= 3'd0;
      item_q      <= 5'd0;
      weak1_q     <= 1'b0;
      weak2_q     <= 1'b0;
      outside1_q  <= 1'b0;
      outside2_q  <= 1'b0;
      small1_q    <= 1'b0;
      small2_q    <= 1'b0;
      target_q    <= 1'b0;
      swap_q      <= 1'b0;
      iter_req    <= 1'b0;
      peak_end    <= 1'b0;
      fit_valid   <= 1'b0;
      fit_two     <= 1'b0;
      fit_quality <= 3'd0;
    end else begin
      peak_end <= 1'b0;
      if (fit_claim) begin
        fit_valid <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (seed_accept) begin
            freq1_q     <= seed_f1;
            freq2_q     <= seed_f2;
            single_q    <= 1'b0;
            fit_two     <= 1'b0;
            fit_quality <= QUALITY_NO_SIGNAL;
            if (seed_none) begin
              iteration_q <= 4'd0;
              peak_end    <= 1'b1;
              fit_valid   <= 1'b1;
            end else begin
              iteration_q <= 4'd1;
              iter_req    <= 1'b1;
              state_q     <= REQUEST;
            end
          end
        end

        REQUEST: begin
          if (iter_ack) begin
            iter_req    <= 1'b0;
            gram_done_q <= 1'b0;
            state_q     <= WAIT_PASS;
          end
        end

        WAIT_PASS: begin
          if (res_strobe && !res_chirp) begin
            pass_q  <= res_pass;
            item_q  <= 5'd0;
            state_q <= CONVERT;
          end
        end

        CONVERT: begin
          // The floor is taken in the first cycle after GRAM. That cycle never
          // starts a step, because the unity sums never end the last pass.
          gram_check_q <= 1'b0;
          if (gram_check_q) begin
            single_q <= merged;
          end
          if (convert_load) begin
            item_q <= item_q + 5'd1;
          end else if (run_start) begin
            state_q <= gram_due ? GRAM : SOLVE;
          end else if (items_done && !convert_valid) begin
            state_q <= WAIT_PASS;
          end
        end

        GRAM: begin
          if (run_done) begin
            gram_done_q  <= 1'b1;
            gram_check_q <= 1'b1;
            state_q      <= CONVERT;
          end
        end

        SOLVE: begin
          if (run_done) begin
            state_q <= single_q ? STEP1 : WEAK;
          end
        end

        WEAK: begin
          weak1_q <= weak_first;
          weak2_q <= weak_second;
          state_q <= STEP1;
        end

        STEP1: begin
          state_q <= TONE1;
        end

        TONE1: begin
          freq1_q    <= tone_next;
          outside1_q <= tone_outside;
          small1_q   <= tone_small;
          state_q    <= single_q ? DECIDE : TONE2;
        end

        TONE2: begin
          freq2_q    <= tone_next;
          outside2_q <= tone_outside;
          small2_q   <= tone_small;
          state_q    <= DECIDE;
        end

        DECIDE: begin
          fit_two  <= !one_target;
          swap_q   <= swap;
          target_q <= 1'b0;
          if (diverged) begin
            fit_two     <= 1'b0;
            fit_quality <= QUALITY_DIVERGED;
            peak_end    <= !final_iteration;
            fit_valid   <= 1'b1;
            state_q     <= IDLE;
          end else if (final_iteration || converged) begin
            if (converged) begin
              fit_quality <= one_target ? QUALITY_ONE : QUALITY_PAIR;
            end else begin
              fit_quality <= one_target ? QUALITY_ONE_LIMIT : QUALITY_PAIR_LIMIT;
            end
            peak_end <= !final_iteration;
            state_q  <= BIAS_READ;
          end else begin
            single_q    <= one_target;
            freq1_q     <= kept;
            iteration_q <= iteration_q + 4'd1;
            iter_req    <= 1'b1;
            state_q     <= REQUEST;
          end
        end

        BIAS_READ: begin
          state_q <= BIAS;
        end

        BIAS: begin
          state_q <= AMPLITUDE;
        end

        AMPLITUDE: begin
          if (run_done) begin
            state_q <= AMP_READ;
          end
        end

        AMP_READ: begin
          state_q <= AMP_STORE;
        end

        AMP_STORE: begin
          if (fit_two && !target_q) begin
            target_q <= 1'b1;
            state_q  <= BIAS_READ;
          end else begin
            fit_valid <= 1'b1;
            state_q   <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
