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

  // Register file
  localparam logic [5:0] R_G0R  = 6'd0;
  localparam logic [5:0] R_G0I  = 6'd1;
  localparam logic [5:0] R_G1R  = 6'd2;
  localparam logic [5:0] R_G1I  = 6'd3;
  localparam logic [5:0] R_G2R  = 6'd4;
  localparam logic [5:0] R_G2I  = 6'd5;
  localparam logic [5:0] R_Y1R  = 6'd6;
  localparam logic [5:0] R_Y1I  = 6'd7;
  localparam logic [5:0] R_W1R  = 6'd8;
  localparam logic [5:0] R_W1I  = 6'd9;
  localparam logic [5:0] R_Y2R  = 6'd10;
  localparam logic [5:0] R_Y2I  = 6'd11;
  localparam logic [5:0] R_W2R  = 6'd12;
  localparam logic [5:0] R_W2I  = 6'd13;
  localparam logic [5:0] R_P    = 6'd14;
  localparam logic [5:0] R_RR   = 6'd15;
  localparam logic [5:0] R_RI   = 6'd16;
  localparam logic [5:0] R_KP   = 6'd17;
  localparam logic [5:0] R_Q1R  = 6'd18;
  localparam logic [5:0] R_Q1I  = 6'd19;
  localparam logic [5:0] R_Q2R  = 6'd20;
  localparam logic [5:0] R_Q2I  = 6'd21;
  localparam logic [5:0] R_DET  = 6'd22;
  localparam logic [5:0] R_SQ1  = 6'd23;
  localparam logic [5:0] R_SQ2  = 6'd24;
  localparam logic [5:0] R_DF1  = 6'd25;
  localparam logic [5:0] R_DF2  = 6'd26;
  localparam logic [5:0] R_AMP  = 6'd27;
  localparam logic [5:0] R_T0   = 6'd28;
  localparam logic [5:0] R_T1   = 6'd29;
  localparam logic [5:0] R_T2   = 6'd30;
  localparam logic [5:0] R_T3   = 6'd31;

  // Names reused once the Gram segment has read the unity sums
  localparam logic [5:0] R_B1R  = R_G0R;
  localparam logic [5:0] R_B1I  = R_G0I;
  localparam logic [5:0] R_B2R  = R_G1R;
  localparam logic [5:0] R_B2I  = R_G1I;
  localparam logic [5:0] R_V1R  = R_W1R;
  localparam logic [5:0] R_V1I  = R_W1I;
  localparam logic [5:0] R_V2R  = R_W2R;
  localparam logic [5:0] R_V2I  = R_W2I;
  localparam logic [5:0] R_TR   = R_G2R;
  localparam logic [5:0] R_TI   = R_G2I;
  localparam logic [5:0] R_H12  = R_T0;
  localparam logic [5:0] R_DETH = R_T1;
  localparam logic [5:0] R_S    = R_T2;
  localparam logic [5:0] R_GRAD1   = R_T3;
  localparam logic [5:0] R_GRAD2   = R_DET;
  localparam logic [5:0] R_N1   = R_Q2R;
  localparam logic [5:0] R_N2   = R_Q2I;
  localparam logic [5:0] R_XC   = R_T0;
  localparam logic [5:0] R_YC   = R_T1;
  localparam logic [5:0] R_XN   = R_T2;
  localparam logic [5:0] R_YN   = R_T3;

  // Constant sources
  localparam logic [5:0] C_ZERO  = 6'd32;
  localparam logic [5:0] C_ONE   = 6'd33;
  localparam logic [5:0] C_HALF  = 6'd34;
  localparam logic [5:0] C_Q2A   = 6'd35;
  localparam logic [5:0] C_Q2B   = 6'd36;
  localparam logic [5:0] C_TWO   = 6'd37;
  localparam logic [5:0] C_U2    = 6'd38;
  localparam logic [5:0] C_NG    = 6'd39;
  localparam logic [5:0] C_NG2   = 6'd40;
  localparam logic [5:0] C_INVNG = 6'd41;
  localparam logic [5:0] C_RC    = 6'd42;
  localparam logic [5:0] C_RS    = 6'd43;
  localparam logic [5:0] C_COS   = 6'd44;
  localparam logic [5:0] C_SIN   = 6'd45;
  localparam logic [5:0] C_KNG   = 6'd46;
  localparam logic [5:0] C_KS    = 6'd47;
  localparam logic [5:0] C_AMP   = 6'd48;
  localparam logic [5:0] S_QUOT  = 6'd62;
  localparam logic [5:0] S_SHIFT = 6'd63;

  // Segment entry points
  localparam logic [6:0] L_GRAM      = 7'd0;
  localparam logic [6:0] L_PAIR      = 7'd50;
  localparam logic [6:0] L_SINGLE    = 7'd87;
  localparam logic [6:0] L_AMP_PAIR1 = 7'd95;
  localparam logic [6:0] L_AMP_PAIR2 = 7'd97;
  localparam logic [6:0] L_AMP_ONE1  = 7'd99;
  localparam logic [6:0] L_AMP_ONE2  = 7'd101;
  localparam logic [6:0] L_CORDIC    = 7'd103;

  // Microinstruction flags: {neg_p, neg_c, set_f, dyn[1:0], angle[1:0], count, next[1:0]}
  localparam logic [9:0] F_NONE         = 10'b00_0_00_00_0_00;
  localparam logic [9:0] F_NEG_P        = 10'b10_0_00_00_0_00;
  localparam logic [9:0] F_NEG_C        = 10'b01_0_00_00_0_00;
  localparam logic [9:0] F_SET_FLAG     = 10'b00_1_00_00_0_00;
  localparam logic [9:0] F_NEG_IF_FLAG  = 10'b00_0_01_00_0_00;
  localparam logic [9:0] F_NEG_IF_CLEAR = 10'b00_0_10_00_0_00;
  localparam logic [9:0] F_ANGLE_INIT   = 10'b00_0_00_01_0_00;
  localparam logic [9:0] F_ANGLE_STEP   = 10'b00_0_00_10_0_00;
  localparam logic [9:0] F_COUNT        = 10'b00_0_00_00_1_00;
  localparam logic [9:0] F_JUMP         = 10'b00_0_00_00_0_01;
  localparam logic [9:0] F_LOOP         = 10'b00_0_00_00_0_10;
  localparam logic [9:0] F_END          = 10'b00_0_00_00_0_11;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_MAC  = 2'd1;
  localparam logic [1:0] OP_DIV  = 2'd2;

  localparam logic [1:0] NEXT_JUMP = 2'd1;
  localparam logic [1:0] NEXT_LOOP = 2'd2;
  localparam logic [1:0] NEXT_END  = 2'd3;

  // ==========================================================================
  // Microprogram
  // ==========================================================================

  // Word: {op[1:0], dst[4:0], a[5:0], b[5:0], c[5:0], flags[9:0], target[6:0]}
  function automatic logic [41:0] mac(input logic [5:0] dst, input logic [5:0] a, input logic [5:0] b,
                                      input logic [5:0] c, input logic [9:0] flags, input logic [6:0] target);
    mac = {OP_MAC, dst[4:0], a, b, c, flags, target};
  endfunction

  function automatic logic [41:0] div(input logic [5:0] a, input logic [5:0] b, input logic [9:0] flags,
                                      input logic [6:0] target);
    div = {OP_DIV, 5'd0, a, b, C_ZERO, flags, target};
  endfunction

  function automatic logic [41:0] microcode(input logic [6:0] address);
    case (address)
      // gram
      7'd0:   microcode = mac(R_DET,   R_G0R,   R_G0R,   C_ZERO,  F_NONE, 7'd0);
      7'd1:   microcode = mac(R_DET,   R_G0I,   R_G0I,   R_DET,   F_NONE, 7'd0);
      7'd2:   microcode = mac(R_Q1R,   R_G0R,   C_HALF,  R_G1R,   F_NEG_C, 7'd0);
      7'd3:   microcode = mac(R_Q1I,   R_G0I,   C_HALF,  R_G1I,   F_NEG_C, 7'd0);
      7'd4:   microcode = mac(R_Q2R,   R_G0R,   C_Q2A,   C_ZERO,  F_NONE, 7'd0);
      7'd5:   microcode = mac(R_Q2I,   R_G0I,   C_Q2A,   C_ZERO,  F_NONE, 7'd0);
      7'd6:   microcode = mac(R_DET,   R_DET,   C_ONE,   C_NG2,   F_NEG_P, 7'd0);
      7'd7:   microcode = mac(R_RR,    R_G0R,   C_RC,    C_ZERO,  F_NONE, 7'd0);
      7'd8:   microcode = mac(R_RI,    R_G0I,   C_RC,    C_ZERO,  F_NONE, 7'd0);
      7'd9:   microcode = mac(R_Q2R,   R_G1R,   C_Q2B,   R_Q2R,   F_NONE, 7'd0);
      7'd10:  microcode = mac(R_Q2I,   R_G1I,   C_Q2B,   R_Q2I,   F_NONE, 7'd0);
      7'd11:  microcode = div(C_NG,    R_DET,   F_NONE, 7'd0);
      7'd12:  microcode = mac(R_RR,    R_G0I,   C_RS,    R_RR,    F_NONE, 7'd0);
      7'd13:  microcode = mac(R_RI,    R_G0R,   C_RS,    R_RI,    F_NEG_P, 7'd0);
      7'd14:  microcode = mac(R_T0,    R_Q1R,   R_Q1R,   C_ZERO,  F_NONE, 7'd0);
      7'd15:  microcode = mac(R_T1,    R_Q1R,   R_Q1I,   C_ZERO,  F_NONE, 7'd0);
      7'd16:  microcode = mac(R_KP,    R_DET,   C_KNG,   C_ZERO,  F_NONE, 7'd0);
      7'd17:  microcode = mac(R_Q2R,   R_G2R,   C_TWO,   R_Q2R,   F_NONE, 7'd0);
      7'd18:  microcode = mac(R_Q2I,   R_G2I,   C_TWO,   R_Q2I,   F_NONE, 7'd0);
      7'd19:  microcode = mac(R_T2,    R_Q1I,   R_Q1I,   R_T0,    F_NONE, 7'd0);
      7'd20:  microcode = mac(R_T0,    R_Q1I,   R_Q1I,   R_T0,    F_NEG_P, 7'd0);
      7'd21:  microcode = mac(R_T1,    R_T1,    C_TWO,   C_ZERO,  F_NONE, 7'd0);
      7'd22:  microcode = mac(R_P,     S_QUOT,  C_ONE,   C_ZERO,  F_NONE, 7'd0);
      7'd23:  microcode = mac(R_T2,    R_T2,    S_QUOT,  C_ZERO,  F_NONE, 7'd0);
      7'd24:  microcode = mac(R_T3,    R_T0,    R_G0R,   C_ZERO,  F_NONE, 7'd0);
      7'd25:  microcode = mac(R_SQ1,   R_T1,    R_G0R,   C_ZERO,  F_NONE, 7'd0);
      7'd26:  microcode = mac(R_SQ2,   S_QUOT,  C_INVNG, C_ZERO,  F_NONE, 7'd0);
      7'd27:  microcode = mac(R_T2,    R_T2,    C_ONE,   C_U2,    F_NEG_P, 7'd0);
      7'd28:  microcode = mac(R_T3,    R_T1,    R_G0I,   R_T3,    F_NONE, 7'd0);
      7'd29:  microcode = mac(R_SQ1,   R_T0,    R_G0I,   R_SQ1,   F_NEG_P, 7'd0);
      7'd30:  microcode = mac(R_DF1,   S_QUOT,  C_COS,   C_ZERO,  F_NONE, 7'd0);
      7'd31:  microcode = mac(R_DF2,   S_QUOT,  C_SIN,   C_ZERO,  F_NONE, 7'd0);
      7'd32:  microcode = div(C_ONE,   R_T2,    F_NONE, 7'd0);
      7'd33:  microcode = mac(R_Q2R,   R_T3,    R_SQ2,   R_Q2R,   F_NONE, 7'd0);
      7'd34:  microcode = mac(R_Q2I,   R_SQ1,   R_SQ2,   R_Q2I,   F_NONE, 7'd0);
      7'd35:  microcode = mac(R_T0,    R_Q1R,   R_DF1,   C_ZERO,  F_NONE, 7'd0);
      7'd36:  microcode = mac(R_T1,    R_Q1I,   R_DF1,   C_ZERO,  F_NONE, 7'd0);
      7'd37:  microcode = mac(R_T0,    R_Q1I,   R_DF2,   R_T0,    F_NONE, 7'd0);
      7'd38:  microcode = mac(R_T1,    R_Q1R,   R_DF2,   R_T1,    F_NEG_P, 7'd0);
      7'd39:  microcode = mac(R_Q1R,   R_T0,    C_ONE,   C_ZERO,  F_NONE, 7'd0);
      7'd40:  microcode = mac(R_Q1I,   R_T1,    C_ONE,   C_ZERO,  F_NONE, 7'd0);
      7'd41:  microcode = mac(R_SQ1,   S_QUOT,  C_COS,   C_ZERO,  F_NONE, 7'd0);
      7'd42:  microcode = mac(R_SQ2,   S_QUOT,  C_SIN,   C_ZERO,  F_NONE, 7'd0);
      7'd43:  microcode = mac(R_KP,    R_KP,    S_QUOT,  C_ZERO,  F_NONE, 7'd0);
      7'd44:  microcode = mac(R_T0,    R_Q2R,   R_SQ1,   C_ZERO,  F_NONE, 7'd0);
      7'd45:  microcode = mac(R_T1,    R_Q2I,   R_SQ1,   C_ZERO,  F_NONE, 7'd0);
      7'd46:  microcode = mac(R_T0,    R_Q2I,   R_SQ2,   R_T0,    F_NONE, 7'd0);
      7'd47:  microcode = mac(R_T1,    R_Q2R,   R_SQ2,   R_T1,    F_NEG_P, 7'd0);
      7'd48:  microcode = mac(R_Q2R,   R_T0,    C_ONE,   C_ZERO,  F_NONE, 7'd0);
      7'd49:  microcode = mac(R_Q2I,   R_T1,    C_ONE,   C_ZERO,  F_END, 7'd0);
      // pair
      7'd50:  microcode = mac(R_B1R,   R_RR,    R_Y2R,   R_Y1R,   F_NEG_P, 7'd0);
      7'd51:  microcode = mac(R_B1I,   R_RR,    R_Y2I,   R_Y1I,   F_NEG_P, 7'd0);
      7'd52:  microcode = mac(R_B2R,   R_RR,    R_Y1R,   R_Y2R,   F_NEG_P, 7'd0);
      7'd53:  microcode = mac(R_B2I,   R_RR,    R_Y1I,   R_Y2I,   F_NEG_P, 7'd0);
      7'd54:  microcode = mac(R_B1R,   R_RI,    R_Y2I,   R_B1R,   F_NEG_P, 7'd0);
      7'd55:  microcode = mac(R_B1I,   R_RI,    R_Y2R,   R_B1I,   F_NONE, 7'd0);
      7'd56:  microcode = mac(R_B2R,   R_RI,    R_Y1I,   R_B2R,   F_NONE, 7'd0);
      7'd57:  microcode = mac(R_B2I,   R_RI,    R_Y1R,   R_B2I,   F_NEG_P, 7'd0);
      7'd58:  microcode = mac(R_SQ1,   R_B1R,   R_B1R,   C_ZERO,  F_NONE, 7'd0);
      7'd59:  microcode = mac(R_TR,    R_B1R,   R_B2R,   C_ZERO,  F_NONE, 7'd0);
      7'd60:  microcode = mac(R_TI,    R_B1I,   R_B2R,   C_ZERO,  F_NONE, 7'd0);
      7'd61:  microcode = mac(R_SQ2,   R_B2R,   R_B2R,   C_ZERO,  F_NONE, 7'd0);
      7'd62:  microcode = mac(R_SQ1,   R_B1I,   R_B1I,   R_SQ1,   F_NONE, 7'd0);
      7'd63:  microcode = mac(R_TR,    R_B1I,   R_B2I,   R_TR,    F_NONE, 7'd0);
      7'd64:  microcode = mac(R_TI,    R_B1R,   R_B2I,   R_TI,    F_NEG_P, 7'd0);
      7'd65:  microcode = mac(R_SQ2,   R_B2I,   R_B2I,   R_SQ2,   F_NONE, 7'd0);
      7'd66:  microcode = mac(R_V1R,   R_Y1R,   C_HALF,  R_W1R,   F_NEG_C, 7'd0);
      7'd67:  microcode = mac(R_V1I,   R_Y1I,   C_HALF,  R_W1I,   F_NEG_C, 7'd0);
      7'd68:  microcode = mac(R_H12,   R_TR,    R_Q2R,   C_ZERO,  F_NONE, 7'd0);
      7'd69:  microcode = mac(R_DETH,  R_SQ1,   R_SQ2,   C_ZERO,  F_NONE, 7'd0);
      7'd70:  microcode = mac(R_S,     R_TR,    R_Q1I,   C_ZERO,  F_NONE, 7'd0);
      7'd71:  microcode = mac(R_V2R,   R_Y2R,   C_HALF,  R_W2R,   F_NEG_C, 7'd0);
      7'd72:  microcode = mac(R_H12,   R_TI,    R_Q2I,   R_H12,   F_NEG_P, 7'd0);
      7'd73:  microcode = mac(R_V2I,   R_Y2I,   C_HALF,  R_W2I,   F_NEG_C, 7'd0);
      7'd74:  microcode = mac(R_S,     R_TI,    R_Q1R,   R_S,     F_NONE, 7'd0);
      7'd75:  microcode = mac(R_DETH,  R_H12,   R_H12,   R_DETH,  F_NEG_P, 7'd0);
      7'd76:  microcode = mac(R_GRAD1, R_B1R,   R_V1I,   R_S,     F_NONE, 7'd0);
      7'd77:  microcode = mac(R_GRAD2, R_B2R,   R_V2I,   R_S,     F_NEG_C, 7'd0);
      7'd78:  microcode = div(R_KP,    R_DETH,  F_NONE, 7'd0);
      7'd79:  microcode = mac(R_GRAD1, R_B1I,   R_V1R,   R_GRAD1, F_NEG_P, 7'd0);
      7'd80:  microcode = mac(R_GRAD2, R_B2I,   R_V2R,   R_GRAD2, F_NEG_P, 7'd0);
      7'd81:  microcode = mac(R_N1,    R_SQ2,   R_GRAD1, C_ZERO,  F_NONE, 7'd0);
      7'd82:  microcode = mac(R_N2,    R_SQ1,   R_GRAD2, C_ZERO,  F_NONE, 7'd0);
      7'd83:  microcode = mac(R_N1,    R_H12,   R_GRAD2, R_N1,    F_NEG_P, 7'd0);
      7'd84:  microcode = mac(R_N2,    R_H12,   R_GRAD1, R_N2,    F_NEG_P, 7'd0);
      7'd85:  microcode = mac(R_DF1,   R_N1,    S_QUOT,  C_ZERO,  F_NONE, 7'd0);
      7'd86:  microcode = mac(R_DF2,   R_N2,    S_QUOT,  C_ZERO,  F_END, 7'd0);
      // single
      7'd87:  microcode = mac(R_T0,    R_Y1R,   R_Y1R,   C_ZERO,  F_NONE, 7'd0);
      7'd88:  microcode = mac(R_T0,    R_Y1I,   R_Y1I,   R_T0,    F_NONE, 7'd0);
      7'd89:  microcode = mac(R_V1R,   R_Y1R,   C_HALF,  R_W1R,   F_NEG_C, 7'd0);
      7'd90:  microcode = mac(R_V1I,   R_Y1I,   C_HALF,  R_W1I,   F_NEG_C, 7'd0);
      7'd91:  microcode = div(C_KS,    R_T0,    F_NONE, 7'd0);
      7'd92:  microcode = mac(R_T1,    R_V1I,   R_Y1R,   C_ZERO,  F_NONE, 7'd0);
      7'd93:  microcode = mac(R_T1,    R_V1R,   R_Y1I,   R_T1,    F_NEG_P, 7'd0);
      7'd94:  microcode = mac(R_DF1,   R_T1,    S_QUOT,  C_ZERO,  F_END, 7'd0);
      // amp_pair1
      7'd95:  microcode = mac(R_XC,    R_B1R,   R_P,     C_ZERO,  F_SET_FLAG | F_NEG_IF_FLAG | F_ANGLE_INIT, 7'd0);
      7'd96:  microcode = mac(R_YC,    R_B1I,   R_P,     C_ZERO,  F_NEG_IF_FLAG | F_JUMP, L_CORDIC);
      // amp_pair2
      7'd97:  microcode = mac(R_XC,    R_B2R,   R_P,     C_ZERO,  F_SET_FLAG | F_NEG_IF_FLAG | F_ANGLE_INIT, 7'd0);
      7'd98:  microcode = mac(R_YC,    R_B2I,   R_P,     C_ZERO,  F_NEG_IF_FLAG | F_JUMP, L_CORDIC);
      // amp_one1
      7'd99:  microcode = mac(R_XC,    R_Y1R,   C_INVNG, C_ZERO,  F_SET_FLAG | F_NEG_IF_FLAG | F_ANGLE_INIT, 7'd0);
      7'd100: microcode = mac(R_YC,    R_Y1I,   C_INVNG, C_ZERO,  F_NEG_IF_FLAG | F_JUMP, L_CORDIC);
      // amp_one2
      7'd101: microcode = mac(R_XC,    R_Y2R,   C_INVNG, C_ZERO,  F_SET_FLAG | F_NEG_IF_FLAG | F_ANGLE_INIT, 7'd0);
      7'd102: microcode = mac(R_YC,    R_Y2I,   C_INVNG, C_ZERO,  F_NEG_IF_FLAG | F_JUMP, L_CORDIC);
      // cordic
      7'd103: microcode = mac(R_XN,    R_YC,    S_SHIFT, R_XC,    F_SET_FLAG | F_NEG_IF_FLAG | F_ANGLE_STEP, 7'd0);
      7'd104: microcode = mac(R_YN,    R_XC,    S_SHIFT, R_YC,    F_NEG_IF_CLEAR | F_COUNT, 7'd0);
      7'd105: microcode = mac(R_XC,    R_YN,    S_SHIFT, R_XN,    F_SET_FLAG | F_NEG_IF_FLAG | F_ANGLE_STEP, 7'd0);
      7'd106: microcode = mac(R_YC,    R_XN,    S_SHIFT, R_YN,    F_NEG_IF_CLEAR | F_COUNT | F_LOOP, L_CORDIC);
      7'd107: microcode = mac(R_AMP,   R_XC,    C_AMP,   C_ZERO,  F_END, 7'd0);
      default: microcode = {OP_NONE, 5'd0, C_ZERO, C_ZERO, C_ZERO, F_END, 7'd0};
    endcase
  endfunction

  function automatic logic [27:0] constant_word(input logic [5:0] index);
    case (index)
      C_ONE   : constant_word = 28'h4020000;
      C_HALF  : constant_word = 28'h41bfc00;
      C_Q2A   : constant_word = 28'h437f804;
      C_Q2B   : constant_word = 28'hc1ff800;
      C_TWO   : constant_word = 28'h4060000;
      C_U2    : constant_word = 28'h48aaa52;
      C_NG    : constant_word = 28'h457ff80;
      C_NG2   : constant_word = 28'h4afff00;
      C_INVNG : constant_word = 28'h3aa0040;
      C_RC    : constant_word = 28'h3aa003f;
      C_RS    : constant_word = 28'h38724a3;
      C_COS   : constant_word = 28'h3fffffe;
      C_SIN   : constant_word = 28'h3df243f;
      C_KNG   : constant_word = 28'h3fe8c37;
      C_KS    : constant_word = 28'h423d1dc;
      C_AMP   : constant_word = 28'h4366dd3;
      default: constant_word = 28'd0;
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

  // ==========================================================================
  // Control state
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    WAIT_PASS,
    CONVERT,
    GRAM,
    STEP,
    SECOND,
    UPDATE,
    AMPLITUDE,
    RESULT
  } state_t;

  state_t state_q;

  // Datapath clock, running while a peak is in the fitter
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = state_q != IDLE;

  prf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // ==========================================================================
  // Sequencer and scoreboard
  // ==========================================================================

  logic        run_start;
  logic [6:0]  run_label;
  logic        running_q;
  logic        uop_valid_q;
  logic [41:0] uop_q;
  logic [6:0]  fetch_pc_q;
  logic [31:0] pending_q;
  logic        start_op;
  logic        run_done;

  logic [1:0]  uop_op;
  logic [4:0]  uop_dst;
  logic [5:0]  uop_a;
  logic [5:0]  uop_b;
  logic [5:0]  uop_c;
  logic        uop_neg_p;
  logic        uop_neg_c;
  logic        uop_set_flag;
  logic [1:0]  uop_dyn;
  logic [1:0]  uop_angle;
  logic        uop_count;
  logic [1:0]  uop_next;
  logic [6:0]  uop_target;

  assign {uop_op, uop_dst, uop_a, uop_b, uop_c, uop_neg_p, uop_neg_c, uop_set_flag, uop_dyn, uop_angle,
          uop_count, uop_next, uop_target} = uop_q;

  logic        div_busy;
  logic        mac_valid;
  logic [4:0]  mac_dst;
  logic [27:0] mac_result;
  logic        convert_valid;
  logic [4:0]  convert_dst;
  logic [27:0] convert_word;

  function automatic logic source_waits(input logic [5:0] index, input logic [31:0] pending, input logic busy);
    if (!index[5]) begin
      source_waits = pending[index[4:0]];
    end else begin
      source_waits = (index == S_QUOT) & busy;
    end
  endfunction

  logic operands_wait;

  assign operands_wait = source_waits(uop_a, pending_q, div_busy) | source_waits(uop_b, pending_q, div_busy) |
                         source_waits(uop_c, pending_q, div_busy);

  always_comb begin
    start_op = 1'b0;
    if (running_q && uop_valid_q && !operands_wait) begin
      if (uop_op == OP_MAC) begin
        start_op = !pending_q[uop_dst];
      end else begin
        start_op = !div_busy;
      end
    end
  end

  logic [3:0] count_q;
  logic [3:0] count_next;

  assign count_next = uop_count ? count_q + 4'd1 : count_q;

  logic take_branch;

  assign take_branch = (uop_next == NEXT_JUMP) || (uop_next == NEXT_LOOP && count_next != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q   <= 1'b0;
      uop_valid_q <= 1'b0;
      uop_q       <= 42'd0;
      fetch_pc_q  <= 7'd0;
    end else if (run_start) begin
      running_q   <= 1'b1;
      uop_valid_q <= 1'b0;
      fetch_pc_q  <= run_label;
    end else if (running_q) begin
      if (!uop_valid_q) begin
        uop_valid_q <= 1'b1;
        uop_q       <= microcode(fetch_pc_q);
        fetch_pc_q  <= fetch_pc_q + 7'd1;
      end else if (start_op) begin
        if (uop_next == NEXT_END) begin
          running_q   <= 1'b0;
          uop_valid_q <= 1'b0;
        end else if (take_branch) begin
          uop_valid_q <= 1'b0;
          fetch_pc_q  <= uop_target;
        end else begin
          uop_q      <= microcode(fetch_pc_q);
          fetch_pc_q <= fetch_pc_q + 7'd1;
        end
      end
    end
  end

  // A destination is pending from its start until the pipeline writes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 32'd0;
    end else begin
      for (int r = 0; r < 32; r++) begin
        if (start_op && uop_op == OP_MAC && uop_dst == 5'(r)) begin
          pending_q[r] <= 1'b1;
        end else if (mac_valid && mac_dst == 5'(r)) begin
          pending_q[r] <= 1'b0;
        end
      end
    end
  end

  assign run_done = !running_q && pending_q == 32'd0 && !div_busy;

  // ==========================================================================
  // Register file and operands
  // ==========================================================================

  logic [27:0] regs_q [32];
  logic [27:0] quotient;

  function automatic logic [27:0] shift_word(input logic [3:0] count);
    shift_word = {1'b0, 9'd256 - {5'd0, count}, 18'h20000};
  endfunction

  logic [27:0] operand_a;
  logic [27:0] operand_b;
  logic [27:0] operand_c;

  always_comb begin
    operand_a = uop_a[5] ? constant_word(uop_a) : regs_q[uop_a[4:0]];
    operand_b = uop_b[5] ? constant_word(uop_b) : regs_q[uop_b[4:0]];
    operand_c = uop_c[5] ? constant_word(uop_c) : regs_q[uop_c[4:0]];
    if (uop_a == S_QUOT) begin
      operand_a = quotient;
    end
    if (uop_b == S_QUOT) begin
      operand_b = quotient;
    end
    if (uop_b == S_SHIFT) begin
      operand_b = shift_word(count_q);
    end
  end

  // Each word has its own clock gate, so a word loads without a hold
  // multiplexer. The converter writes only while the pipeline is empty.
  logic [27:0] write_word;
  logic [4:0]  write_dst;
  logic        write_any;

  assign write_word = mac_valid ? mac_result : convert_word;
  assign write_dst = mac_valid ? mac_dst : convert_dst;
  assign write_any = mac_valid | convert_valid;

  for (genvar r = 0; r < 32; r++) begin : g_word
    logic        word_clk;
    logic [27:0] word_q;

    prf_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write_any && write_dst == 5'(r)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= 28'd0;
      end else begin
        word_q <= write_word;
      end
    end

    assign regs_q[r] = word_q;
  end

  // Product sign, CORDIC direction and angle
  logic [17:0] angle_bias;
  logic        flag_q;
  logic        flag;
  logic        negate;
  logic [17:0] angle_q;

  assign flag = uop_set_flag ? operand_a[27] : flag_q;
  assign negate = uop_neg_p ^ (uop_dyn == 2'd1 && flag) ^ (uop_dyn == 2'd2 && !flag);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q  <= 1'b0;
      angle_q <= 18'd0;
      count_q <= 4'd0;
    end else if (start_op && uop_op == OP_MAC) begin
      flag_q  <= flag;
      count_q <= count_next;
      if (uop_angle == 2'd1) begin
        angle_q <= (flag ? 18'h20000 : 18'd0) - ANGLE_LEAD - angle_bias;
        count_q <= 4'd0;
      end else if (uop_angle == 2'd2) begin
        angle_q <= flag ? angle_q - atan_step(count_q) : angle_q + atan_step(count_q);
      end
    end
  end

  prf_fit_mac u_mac (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .start_op       (start_op && uop_op == OP_MAC),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .operand_c      (operand_c),
    .negate_product (negate),
    .negate_addend  (uop_neg_c),
    .start_dst      (uop_dst),
    .result_valid   (mac_valid),
    .result_dst     (mac_dst),
    .result         (mac_result)
  );

  prf_fit_div u_div (
    .clk      (datapath_clk),
    .rst_n    (rst_n),
    .start    (start_op && uop_op == OP_DIV),
    .dividend (operand_a),
    .divisor  (operand_b),
    .busy     (div_busy),
    .quotient (quotient)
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
  logic        item_active;
  logic [4:0]  item_lane;
  logic [5:0]  item_job;
  logic [39:0] item_value;

  assign item_lane = item_q >> 1;
  assign item_job = 6'(pass_q) * 6'(LANES) + {1'b0, item_lane};
  assign item_active = state_q == CONVERT && item_q < 5'(ITEMS) && item_job < 6'(JOBS);
  always_comb begin
    item_value = 40'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (item_lane == 5'(lane)) begin
        item_value = item_q[0] ? res_q[lane*40 +: 40] : res_i[lane*40 +: 40];
      end
    end
  end

  prf_fit_convert u_convert (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .load       (item_active),
    .value      (item_value),
    .offset     (job_offset(item_job[2:0])),
    .load_dst   ({item_job[3:0], item_q[0]}),
    .word_valid (convert_valid),
    .word_dst   (convert_dst),
    .word       (convert_word)
  );

  // ==========================================================================
  // Steps and decisions
  // ==========================================================================

  logic signed [17:0] to_int_value;
  logic [27:0]        to_int_word;
  logic [16:0]        to_int_limit;

  always_comb begin
    case (state_q)
      AMPLITUDE: to_int_word = regs_q[R_AMP[4:0]];
      SECOND:    to_int_word = regs_q[R_DF2[4:0]];
      default:   to_int_word = regs_q[R_DF1[4:0]];
    endcase
  end

  assign to_int_limit = (state_q == AMPLITUDE) ? 17'd65535 : 17'(STEP_LIMIT);

  prf_fit_to_int u_to_int (
    .word   (to_int_word),
    .limit  (to_int_limit),
    .value  (to_int_value)
  );

  // Peak state
  logic [FREQ_W-1:0] freq1_q;
  logic [FREQ_W-1:0] freq2_q;
  logic [17:0]       middle_q;
  logic [2:0]        bank_q;
  logic [7:0]        bin_q;
  logic [7:0]        tag_q;
  logic [3:0]        limit_q;
  logic [15:0]       threshold_q;
  logic [3:0]        iteration_q;
  logic              single_q;
  logic              gram_done_q;

  logic [3:0]        limit_effective;
  logic [FREQ_W-1:0] seed_middle;

  // A diverged peak is reported at the middle of its seeds
  assign seed_middle = seed_f1 + ((seed_f2 - seed_f1) >> 1);

  assign limit_effective = (seed_limit == 4'd0 || seed_limit > 4'd8) ? 4'd8 : seed_limit;

  assign iter_f1 = freq1_q;
  assign iter_f2 = single_q ? freq1_q : freq2_q;
  assign iter_last = iteration_q >= limit_q;

  // Gram floor
  logic merged;

  assign merged = regs_q[R_DET[4:0]][27] || regs_q[R_DET[4:0]][17:0] == 18'd0 ||
                  regs_q[R_DET[4:0]][26:18] < DET_FLOOR_EXP;

  // Decision, taken from registered steps
  logic signed [17:0] step1_q;
  logic signed [17:0] step2_q;
  logic               weak1_q;
  logic               weak2_q;

  logic [8:0] exp_sq1;
  logic [8:0] exp_sq2;

  assign exp_sq1 = regs_q[R_SQ1[4:0]][26:18];
  assign exp_sq2 = regs_q[R_SQ2[4:0]][26:18];

  logic [FREQ_W-1:0] next1;
  logic [FREQ_W-1:0] next2;
  logic              one_target;
  logic              keep_second;
  logic [FREQ_W-1:0] kept;
  logic [FREQ_W-1:0] centre;
  logic [FREQ_W-1:0] offset1;
  logic [FREQ_W-1:0] offset2;
  logic              outside1;
  logic              outside2;
  logic              diverged;
  logic              small1;
  logic              small2;
  logic              converged;
  logic              final_iteration;

  function automatic logic outside_window(input logic [FREQ_W-1:0] offset);
    if (offset[FREQ_W-1]) begin
      outside_window = (-offset) > WINDOW;
    end else begin
      outside_window = offset > WINDOW;
    end
  endfunction

  function automatic logic below_threshold(input logic signed [17:0] step, input logic [15:0] threshold);
    logic [17:0] magnitude;
    magnitude = step[17] ? 18'(-step) : 18'(step);
    below_threshold = magnitude < {2'b00, threshold};
  endfunction

  assign next1 = freq1_q + FREQ_W'(step1_q);
  assign next2 = freq2_q + FREQ_W'(step2_q);
  assign one_target = single_q || weak1_q || weak2_q;
  assign keep_second = !single_q && weak1_q;
  assign kept = keep_second ? next2 : next1;
  assign centre = {bin_q, 16'd0};
  assign offset1 = kept - centre;
  assign offset2 = next2 - centre;
  assign outside1 = outside_window(offset1);
  assign outside2 = outside_window(offset2);
  assign diverged = one_target ? outside1 : (outside1 || outside2);
  assign small1 = below_threshold(keep_second ? step2_q : step1_q, threshold_q);
  assign small2 = below_threshold(step2_q, threshold_q);
  assign converged = one_target ? small1 : (small1 && small2);
  assign final_iteration = iteration_q >= limit_q;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic              second_q;
  logic              two_q;
  logic [2:0]        quality_q;

  // The amplitude was solved before the last step; its phase at n = 0 moves
  // by 127.5 times that step (units of 2^-18 cycle: step * 255 / 128).
  logic signed [17:0] bias_step;
  logic signed [25:0] bias_wide;
  logic signed [25:0] bias_product;

  assign bias_step = (second_q || keep_second) ? step2_q : step1_q;
  assign bias_wide = 26'(bias_step);
  assign bias_product = (bias_wide <<< 8) - bias_wide;
  assign angle_bias = 18'(bias_product >>> 7);

  logic [11:0] phase_now;

  assign phase_now = 12'((angle_q + 18'd32) >> 6);

  assign seed_ready = state_q == IDLE && !fit_valid;
  assign fit_result_pending = fit_valid;

  always_comb begin
    run_start = 1'b0;
    run_label = L_GRAM;
    case (state_q)
      CONVERT: begin
        if (!item_active && !convert_valid) begin
          if (pass_q == 3'd0 && !single_q && !gram_done_q) begin
            run_start = 1'b1;
            run_label = L_GRAM;
          end else if (pass_q == LAST_PASS) begin
            run_start = 1'b1;
            run_label = single_q ? L_SINGLE : L_PAIR;
          end
        end
      end
      GRAM: begin
        if (run_done && pass_q == LAST_PASS) begin
          run_start = 1'b1;
          run_label = (single_q || merged) ? L_SINGLE : L_PAIR;
        end
      end
      UPDATE: begin
        if (final_iteration || converged) begin
          if (!diverged) begin
            run_start = 1'b1;
            if (one_target) begin
              run_label = keep_second ? L_AMP_ONE2 : L_AMP_ONE1;
            end else begin
              run_label = L_AMP_PAIR1;
            end
          end
        end
      end
      AMPLITUDE: begin
        if (run_done && !second_q && two_q) begin
          run_start = 1'b1;
          run_label = L_AMP_PAIR2;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      freq1_q         <= '0;
      freq2_q         <= '0;
      middle_q        <= 18'd0;
      bank_q          <= 3'd0;
      bin_q           <= 8'd0;
      tag_q           <= 8'd0;
      limit_q         <= 4'd8;
      threshold_q     <= 16'd0;
      iteration_q     <= 4'd0;
      single_q        <= 1'b0;
      gram_done_q     <= 1'b0;
      pass_q          <= 3'd0;
      item_q          <= 5'd0;
      iter_req        <= 1'b0;
      peak_end        <= 1'b0;
      step1_q         <= 18'sd0;
      step2_q         <= 18'sd0;
      weak1_q         <= 1'b0;
      weak2_q         <= 1'b0;
      second_q        <= 1'b0;
      two_q           <= 1'b0;
      quality_q       <= 3'd0;
      fit_valid       <= 1'b0;
      fit_bank        <= 3'd0;
      fit_tag         <= 8'd0;
      fit_two         <= 1'b0;
      fit_quality     <= 3'd0;
      fit_iters       <= 4'd0;
      fit_range0      <= 18'd0;
      fit_amp0        <= 16'd0;
      fit_phase0      <= 12'd0;
      fit_range1      <= 18'd0;
      fit_amp1        <= 16'd0;
      fit_phase1      <= 12'd0;
    end else begin
      peak_end <= 1'b0;
      if (fit_claim) begin
        fit_valid <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (seed_valid && seed_ready) begin
            freq1_q     <= seed_f1;
            freq2_q     <= seed_f2;
            middle_q    <= seed_middle[23:6];
            bank_q      <= seed_bank;
            bin_q       <= seed_bin;
            tag_q       <= seed_tag;
            limit_q     <= limit_effective;
            threshold_q <= seed_threshold;
            iteration_q <= 4'd1;
            single_q    <= 1'b0;
            if (seed_none) begin
              two_q          <= 1'b0;
              quality_q      <= QUALITY_NO_SIGNAL;
              iteration_q    <= 4'd0;
              fit_range0     <= {seed_bin, 10'd0};
              fit_amp0       <= 16'd0;
              fit_phase0     <= 12'd0;
              peak_end       <= 1'b1;
              state_q        <= RESULT;
            end else begin
              iter_req <= 1'b1;
              state_q  <= REQUEST;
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
          if (item_active) begin
            item_q <= item_q + 5'd1;
          end else if (!convert_valid) begin
            if (pass_q == 3'd0 && !single_q && !gram_done_q) begin
              state_q <= GRAM;
            end else if (pass_q == LAST_PASS) begin
              state_q <= STEP;
            end else begin
              state_q <= WAIT_PASS;
            end
          end
        end

        GRAM: begin
          if (run_done) begin
            gram_done_q <= 1'b1;
            if (merged) begin
              single_q <= 1'b1;
            end
            state_q <= (pass_q == LAST_PASS) ? STEP : WAIT_PASS;
          end
        end

        STEP: begin
          if (run_done) begin
            step1_q <= to_int_value;
            weak1_q <= !single_q && {1'b0, exp_sq2} >= {1'b0, exp_sq1} + {1'b0, WEAK_EXP_GAP};
            weak2_q <= !single_q && {1'b0, exp_sq1} >= {1'b0, exp_sq2} + {1'b0, WEAK_EXP_GAP};
            state_q <= SECOND;
          end
        end

        SECOND: begin
          step2_q <= to_int_value;
          state_q <= UPDATE;
        end

        UPDATE: begin
          fit_range0      <= kept[23:6];
          fit_range1      <= next2[23:6];
          second_q        <= 1'b0;
          two_q           <= !one_target;
          if (diverged) begin
            two_q         <= 1'b0;
            quality_q     <= QUALITY_DIVERGED;
            fit_range0    <= middle_q;
            fit_amp0      <= 16'd0;
            fit_phase0    <= 12'd0;
            peak_end      <= !final_iteration;
            state_q       <= RESULT;
          end else if (final_iteration || converged) begin
            if (converged) begin
              quality_q <= one_target ? QUALITY_ONE : QUALITY_PAIR;
            end else begin
              quality_q <= one_target ? QUALITY_ONE_LIMIT : QUALITY_PAIR_LIMIT;
            end
            peak_end <= !final_iteration;
            state_q  <= AMPLITUDE;
          end else begin
            if (one_target) begin
              single_q <= 1'b1;
              freq1_q  <= kept;
              freq2_q  <= kept;
            end else begin
              freq1_q <= next1;
              freq2_q <= next2;
            end
            iteration_q <= iteration_q + 4'd1;
            iter_req    <= 1'b1;
            state_q     <= REQUEST;
          end
        end

        AMPLITUDE: begin
          if (run_done) begin
            if (!second_q) begin
              fit_amp0      <= 16'(to_int_value);
              fit_phase0    <= phase_now;
              second_q      <= 1'b1;
              if (!two_q) begin
                state_q <= RESULT;
              end
            end else begin
              fit_amp1       <= 16'(to_int_value);
              fit_phase1     <= phase_now;
              state_q        <= RESULT;
            end
          end
        end

        RESULT: begin
          fit_valid   <= 1'b1;
          fit_bank    <= bank_q;
          fit_tag     <= tag_q;
          fit_two     <= two_q;
          fit_quality <= quality_q;
          fit_iters   <= iteration_q;
          if (!two_q) begin
            fit_range1 <= 18'd0;
            fit_amp1   <= 16'd0;
            fit_phase1 <= 12'd0;
          end else if (fit_range1 < fit_range0) begin
            fit_range0 <= fit_range1;
            fit_amp0   <= fit_amp1;
            fit_phase0 <= fit_phase1;
            fit_range1 <= fit_range0;
            fit_amp1   <= fit_amp0;
            fit_phase1 <= fit_phase0;
          end
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
