# ============================================================================
# floorplan_broken.def - deliberately broken layout for the floorplan check
# ============================================================================
# Each fault below must be refused by the check named beside it; the outline
# itself is correct.
#   utilization  almost no cells in the core
#   keepouts     cell near_bank inside bank 0's halo
#   notch        cell in_notch and row ROW_NOTCH in the notch
#   pins         tgt_tvalid on the south edge
#   orientation  bank 5 in R0 where MX belongs
#   chains       only chain 0 is stitched
#   layers       a supply stripe on TopMetal2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maglic_prf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1600000 ) ( 800000 1600000 ) ( 800000 800000 ) ( 1600000 800000 ) ( 1600000 0 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_NOTCH CoreSite 900000 900000 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 3840 1350000 ) N ;
    - u_bank\[1\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 3840 1170000 ) FS ;
    - u_bank\[2\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 3840 1000000 ) N ;
    - u_bank\[3\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 3840 820000 ) FS ;
    - u_bank\[4\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1179520 670000 ) N ;
    - u_bank\[5\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1179520 490000 ) N ;
    - u_bank\[6\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1179520 320000 ) N ;
    - u_bank\[7\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1179520 140000 ) FS ;
    - near_bank sg13g2_inv_1 + PLACED ( 425000 1402380 ) N ;
    - in_notch sg13g2_inv_1 + PLACED ( 1000000 1000440 ) N ;
    - chain_flop sg13g2_sdfrbpq_1 + PLACED ( 200160 3780 ) N ;
    - other_flop sg13g2_sdfrbpq_1 + PLACED ( 300000 3780 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -100000 ) ( 1100 100000 )
        + FIXED ( 300000 400000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 400320 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 420480 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 424320 500 ) N ;
    - snap_tvalid + NET snap_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 820320 799500 ) N ;
    - tgt_tvalid + NET tgt_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 600000 500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 3840 100000 ) ( 700000 100000 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SCD ) + USE SIGNAL ;
    - chain_q ( chain_flop Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
