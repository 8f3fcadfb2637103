VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kf_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 500000 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_map.bank0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
    - u_map.bank1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 578560 3780 ) N ;
    - u_map.bank2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 4800 377440 ) N ;
    - u_map.bank3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 578560 377440 ) N ;
    - u_lane0.r0 sg13g2_sdfrbp_1 + PLACED ( 430000 7560 ) N ;
    - u_lane0.r1 sg13g2_sdfrbp_1 + PLACED ( 480000 7560 ) N ;
    - u_lane0.r2 sg13g2_sdfrbp_1 + PLACED ( 500000 7560 ) N ;
    - u_lane1.r0 sg13g2_sdfrbp_1 + PLACED ( 520000 7560 ) N ;
    - u_lane1.r1 sg13g2_dfrbp_1 + PLACED ( 540000 7560 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 100000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 500000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 0 ) ( 100 720 )
        + PLACED ( 450000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 460000 0 ) N ;
    - spare_out + NET spare_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 470000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -400000 ) ( 1000 400000 )
        + FIXED ( 100000 250000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 100000 0 ) ( 100000 500000 )
      + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0.r0 SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane1.r0 SCD ) + USE SIGNAL ;
    - n0 ( u_lane0.r0 Q ) ( u_lane0.r1 SCD ) + USE SIGNAL ;
    - n1 ( u_lane0.r1 Q ) ( u_lane0.r2 SCD ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( u_lane1.r0 Q ) + USE SIGNAL ;
END NETS
END DESIGN
