# ============================================================
# spare_cells.lef : hand-made cells for the spare list cases
# ============================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.072 0.027 0.09 0.243 ;
    END
  END L
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END TIELOx1_ASAP7_75t_R

MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.072 0.027 0.09 0.243 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.126 0.027 0.144 0.243 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.234 0.027 0.252 0.243 ;
    END
  END Y
END NAND2x1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.018 0.027 0.036 0.243 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.126 0.027 0.144 0.243 ;
    END
  END Y
END INVx1_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.072 0.081 0.09 0.203 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.396 0.106 0.414 0.164 ;
    END
  END D
  PIN SE
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 1.206 0.027 1.224 0.2 ;
    END
  END SE
  PIN SI
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.234 0.106 0.252 0.164 ;
    END
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 1.314 0.027 1.332 0.243 ;
    END
  END QN
END SDFHx1_ASAP7_75t_R

MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.972 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.072 0.081 0.09 0.203 ;
    END
  END CLK
  PIN ENA
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.396 0.106 0.414 0.164 ;
    END
  END ENA
  PIN SE
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.234 0.106 0.252 0.164 ;
    END
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.9 0.027 0.918 0.243 ;
    END
  END GCLK
END ICGx1_ASAP7_75t_R

MACRO FILLERxp5_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLERxp5_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO CASE_RAM
  CLASS BLOCK ;
  SIZE 5.0 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.1 1.1 ;
    END
  END clk
END CASE_RAM

END LIBRARY
