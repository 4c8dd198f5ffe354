# =====================================================================
# targets_bad_slice.def: slice layout that misses every target
# =====================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ha_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 50220 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ram fakeram_256x64 + FIXED ( 1080 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 50220 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 50220 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 18360 1080 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 25000 50220 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 35000 50220 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 20000 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 21000 60000 ) N ;
    - rst + NET rst + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 20200 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 5000 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 5200 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -192 ) ( 12 192 )
        + PLACED ( 5400 60000 ) N ;
    - wake + NET wake + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 0 30000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clock_buffer A ) ( flop_a CLK ) + USE CLOCK ;
    - clk_buffered ( clock_buffer Y ) ( flop_c CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( flop_b CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ( flop_c D ) + USE SIGNAL ;
    - chain_b ( flop_b QN ) ( PIN scan_out[0] ) ( flop_a D ) ( flop_b D ) + USE SIGNAL
      + ROUTED M2 ( 30000 50300 ) ( 30000 59000 )
      NEW M8 ( 30000 59000 ) ( 5400 59000 ) ;
    - tied ( tie_low L ) ( flop_c SI ) ( flop_c SE ) + USE SIGNAL ;
    - wake ( PIN wake ) + USE SIGNAL ;
END NETS
END DESIGN
