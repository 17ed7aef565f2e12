VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 62100 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 60750 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_window_edge fakeram7_256x32 + FIXED ( 1080 10800 ) N ;
    - u_window_turned fakeram7_256x32 + FIXED ( 20000 30000 ) E ;
    - u_in_halo INVx1_ASAP7_75t_R + PLACED ( 9990 20250 ) N ;
    - u_scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - u_loose INVx1_ASAP7_75t_R + PLACED ( 50004 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -30000 ) ( 60 30000 )
        + FIXED ( 31080 31050 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 40020 62028 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -72 ) ( 16 72 )
        + PLACED ( 45020 72 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 72 20004 ) E ;
    - pkt_clk + NET pkt_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 30012 72 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_loose A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan_flop QN ) ;
    - scan_en ( PIN scan_en ) ( u_scan_flop SE ) ;
    - pkt_clk ( PIN pkt_clk ) ( u_scan_flop CLK ) ;
    - loose ( u_loose Y ) ( u_in_halo A ) ;
END NETS
END DESIGN
