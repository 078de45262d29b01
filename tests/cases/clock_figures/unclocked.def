VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 45 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 45 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
    - in_bit + NET in_bit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2000 42 ) N ;
    - out_bit + NET out_bit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_clock_buffer A ) + USE SIGNAL ;
    - stray_clock ( u_clock_buffer Y ) + USE SIGNAL ;
    - in_bit ( PIN in_bit ) ( u_flop D ) + USE SIGNAL ;
    - out_bit ( PIN out_bit ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
