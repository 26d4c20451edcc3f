VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3083 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_bicubic.u_bank_0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 600000 400000 ) E ;
    - u_rob_unit.u_rob.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 700000 11340 ) N ;
    - u_core_reset.sync_q[0] sg13g2_dfrbpq_1 + PLACED ( 605000 390000 ) N ;
    - u_src_in.data_q[0] sg13g2_sdfrbpq_1 + PLACED ( 20000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - src_tdata[0] + NET src_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1500000 500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 200000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 500000 ) ( 1500000 500000 )
      + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - src_tdata[0] ( PIN src_tdata[0] ) ( u_src_in.data_q[0] D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_src_in.data_q[0] SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_src_in.data_q[0] Q ) + USE SIGNAL ;
END NETS
END DESIGN
