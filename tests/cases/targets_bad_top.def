# =====================================================================
# targets_bad_top.def: top layout with wide channels and square outline
# =====================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN creuse_ha ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_slice0 ha_slice + FIXED ( 5000 40000 ) N ;
    - u_slice1 ha_slice + FIXED ( 30000 40000 ) N ;
    - u_slice2 ha_slice + FIXED ( 55000 40000 ) FN ;
    - u_slice3 ha_slice + FIXED ( 80000 40000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 50000 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + PLACED ( 0 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + PLACED ( 0 59000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_slice0 scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
