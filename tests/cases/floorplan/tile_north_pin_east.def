VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 45 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 45 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1384 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1768 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2152 42 ) N ;
    - s_out_data[0] + NET s_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 42 ) N ;
    - w_in_data[0] + NET w_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2160 ) N ;
    - e_out_data[0] + NET e_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 4278 2160 ) N ;
    - n_in_data[0] + NET n_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 4278 3000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - first_out ( first QN ) ( second SI ) ( second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) ( first D ) + USE SIGNAL ;
    - s_out_data[0] ( PIN s_out_data[0] ) + USE SIGNAL ;
    - w_in_data[0] ( PIN w_in_data[0] ) + USE SIGNAL ;
    - e_out_data[0] ( PIN e_out_data[0] ) + USE SIGNAL ;
    - n_in_data[0] ( PIN n_in_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
