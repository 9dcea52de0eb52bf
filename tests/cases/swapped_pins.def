VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN levelgen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24840 12960 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_first BUFx2_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
    - u_second BUFx2_ASAP7_75t_R + PLACED ( 6048 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8652 42 ) N ;
    - a[1] + NET a[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8412 42 ) N ;
    - y[0] + NET y[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8892 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12420 12918 ) N ;
END PINS
NETS 3 ;
    - a[0] ( PIN a[0] ) ( u_first A ) + USE SIGNAL ;
    - a[1] ( PIN a[1] ) ( u_second A ) + USE SIGNAL ;
    - y[0] ( PIN y[0] ) ( u_first Y ) + USE SIGNAL ;
END NETS
END DESIGN
