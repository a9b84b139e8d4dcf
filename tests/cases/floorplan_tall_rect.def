# ============================================================================
# floorplan_tall_rect.def - rectangular layout taller than the outline allows
# ============================================================================
# The die is 945.00 um tall, over OUTLINE_HEIGHT_MAX, and holds few cells.
# Its banks, pins and chains are placed as the rectangle wants. Each check
# named below must refuse it.
#   outline      die 945.00 um tall
#   utilization  almost no cells in the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maglic_prf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200960 945000 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 2486 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 3840 937440 FS DO 2486 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 820260 ) N ;
    - u_bank\[1\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 629500 ) FS ;
    - u_bank\[2\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 494500 ) N ;
    - u_bank\[3\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 304500 ) FS ;
    - u_bank\[4\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 764160 820260 ) N ;
    - u_bank\[5\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 764160 629500 ) FS ;
    - u_bank\[6\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 764160 494500 ) N ;
    - u_bank\[7\].u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 764160 304500 ) FS ;
    - chain_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 480000 3780 ) N ;
    - chain_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 499200 3780 ) N ;
    - chain_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 518400 3780 ) N ;
    - chain_flop_3 sg13g2_sdfrbpq_1 + PLACED ( 537600 3780 ) N ;
    - chain_flop_4 sg13g2_sdfrbpq_1 + PLACED ( 556800 3780 ) N ;
    - chain_flop_5 sg13g2_sdfrbpq_1 + PLACED ( 576000 3780 ) N ;
    - chain_flop_6 sg13g2_sdfrbpq_1 + PLACED ( 595200 3780 ) N ;
    - chain_flop_7 sg13g2_sdfrbpq_1 + PLACED ( 614400 3780 ) N ;
END COMPONENTS
PINS 20 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -100000 ) ( 1100 100000 )
        + FIXED ( 600000 300000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 600480 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 480480 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 484320 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 488160 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 492000 500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 495840 500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 499680 500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 503520 500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 507360 500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 511200 500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 515040 500 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 518880 500 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 522720 500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 526560 500 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 530400 500 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 534240 500 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 538080 500 ) N ;
    - snap_tvalid + NET snap_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 1200460 400260 ) N ;
    - tgt_tvalid + NET tgt_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 400260 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 3840 100000 ) ( 1197120 100000 ) ;
END SPECIALNETS
NETS 16 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SCD ) + USE SIGNAL ;
    - chain_q_0 ( chain_flop_0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_flop_1 SCD ) + USE SIGNAL ;
    - chain_q_1 ( chain_flop_1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_flop_2 SCD ) + USE SIGNAL ;
    - chain_q_2 ( chain_flop_2 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_flop_3 SCD ) + USE SIGNAL ;
    - chain_q_3 ( chain_flop_3 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_flop_4 SCD ) + USE SIGNAL ;
    - chain_q_4 ( chain_flop_4 Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_flop_5 SCD ) + USE SIGNAL ;
    - chain_q_5 ( chain_flop_5 Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_flop_6 SCD ) + USE SIGNAL ;
    - chain_q_6 ( chain_flop_6 Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_flop_7 SCD ) + USE SIGNAL ;
    - chain_q_7 ( chain_flop_7 Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
