VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - logic NAND2x1_ASAP7_75t_L + PLACED ( 3240 810 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 1212 3144 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 2508 3144 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 6384 1644 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 1212 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 2508 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 3804 96 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( first D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - q1 ( first QN ) ( logic A ) + USE SIGNAL ;
    - q2 ( second QN ) ( scan_buffer A ) ( logic B ) + USE SIGNAL ;
    - d2 ( logic Y ) ( second D ) ( PIN data_out ) + USE SIGNAL ;
    - scan_out[0] ( scan_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
