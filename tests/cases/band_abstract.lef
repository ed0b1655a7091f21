# ============================================================
# band_abstract.lef : hand-made partition abstract for top tests
# ============================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO smw_band
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 167.400 BY 194.400 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 83.688 0.000 83.712 0.100 ;
    END
  END clk
  PIN band_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 40.491 0.000 40.509 0.100 ;
    END
  END band_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 44.019 0.000 44.037 0.100 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 100.035 0.000 100.053 0.100 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.000 167.400 10.288 ;
    END
  END VDD
END smw_band
END LIBRARY
