# ============================================================================
# floorplan_broken_rect.def - broken rectangular layout for the floorplan check
# ============================================================================
# Each fault below must be refused by the check named beside it; the outline
# itself is correct.
#   utilization  almost no cells in the core
#   keepouts     cell near_bank inside bank 0's halo
#   die          cell off_die past the east edge and row ROW_NORTH past the north edge
#   pins         snap_tvalid on the west edge and clk_core under the west column
#   orientation  west column below the north edge and east column against the east edge
#   chains       only chain 0 is stitched
#   layers       a supply stripe on TopMetal2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maglic_prf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200960 850500 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 2486 BY 1 STEP 480 0 ;
ROW ROW_NORTH CoreSite 3840 848610 N DO 2486 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 700000 ) N ;
    - u_bank\[1\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 535000 ) FS ;
    - u_bank\[2\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 400000 ) N ;
    - u_bank\[3\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 210000 ) FS ;
    - u_bank\[4\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 780480 725760 ) N ;
    - u_bank\[5\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 780480 535000 ) FS ;
    - u_bank\[6\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 780480 400000 ) N ;
    - u_bank\[7\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 780480 210000 ) FS ;
    - near_bank sg13g2_inv_1 + PLACED ( 200160 820260 ) N ;
    - off_die sg13g2_inv_1 + PLACED ( 1200000 378000 ) N ;
    - chain_flop sg13g2_sdfrbpq_1 + PLACED ( 500160 3780 ) N ;
    - other_flop sg13g2_sdfrbpq_1 + PLACED ( 600000 3780 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -100000 ) ( 1100 100000 )
        + FIXED ( 600000 300000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 300000 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 520320 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 524160 500 ) N ;
    - snap_tvalid + NET snap_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 500220 ) N ;
    - tgt_tvalid + NET tgt_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 400260 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 528000 500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 3840 100000 ) ( 1197120 100000 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SCD ) + USE SIGNAL ;
    - chain_q ( chain_flop Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
