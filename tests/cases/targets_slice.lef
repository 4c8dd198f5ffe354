# =====================================================================
# targets_slice.lef: small slice abstract for the top case
# =====================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO ha_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 20.0 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.0 19.5 1.024 20.0 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.0 19.5 2.024 20.0 ;
    END
  END scan_out[0]
END ha_slice
END LIBRARY
