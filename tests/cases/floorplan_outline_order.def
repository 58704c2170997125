VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 277344 92448 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 5116 BY 338 STEP 54 270 ;
COMPONENTS 9 ;
    - column_0 column + FIXED ( 10032 3024 ) N ;
    - column_1 column + FIXED ( 250032 3024 ) N ;
    - bank_e fakeram_256x128 + FIXED ( 100008 4224 ) FN ;
    - bank_w fakeram_256x128 + FIXED ( 128704 4224 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 30024 540 ) N ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 30564 540 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 30564 810 ) FS ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 32184 540 ) N ;
    - logic NAND2x1_ASAP7_75t_L + PLACED ( 32724 810 ) FS ;
END COMPONENTS
PINS 8 ;
    - cclk0 + NET cclk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 15012 92352 ) N ;
    - cclk1 + NET cclk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 255012 92352 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 31212 92352 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 32508 92352 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 277248 1644 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 31212 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 32508 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 33804 96 ) N ;
END PINS
NETS 10 ;
    - cclk0 ( PIN cclk0 ) ( column_1 cclk ) + USE SIGNAL ;
    - cclk1 ( PIN cclk1 ) ( column_0 cclk ) + USE SIGNAL ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( first D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - q1 ( first QN ) ( second SI ) ( logic A ) + USE SIGNAL ;
    - q2 ( second QN ) ( scan_buffer A ) ( logic B ) + USE SIGNAL ;
    - d2 ( logic Y ) ( second D ) ( PIN data_out ) + USE SIGNAL ;
    - scan_out[0] ( scan_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
