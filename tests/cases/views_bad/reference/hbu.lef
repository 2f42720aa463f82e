# ==============================================================================
# hbu.lef : abstract with one fault for each pin check
# ==============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hbu
  FOREIGN hbu 0 0 ;
  CLASS BLOCK ;
  SIZE 8.64 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  4.368 0 4.392 0.084 ;
    END
  END clk
  PIN east_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.556 1.2 8.64 1.224 ;
    END
  END east_credit
  PIN east_flit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.556 2.064 8.64 2.088 ;
    END
  END east_flit[0]
  PIN east_flit[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.556 2.544 8.64 2.568 ;
    END
  END east_flit[1]
  PIN east_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.556 1.632 8.64 1.656 ;
    END
  END east_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.848 0 4.872 0.084 ;
    END
  END scan_en
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.888 0 3.912 0.084 ;
    END
  END rst_n
  PIN west_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.2 0.084 1.224 ;
    END
  END west_credit
  PIN west_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.064 0.084 2.088 ;
    END
  END west_flit[0]
  PIN west_flit_1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.496 0.084 2.52 ;
    END
  END west_flit_1
  PIN west_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.632 0.084 1.656 ;
    END
  END west_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1.7 0.48 3.7 5.28 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.94 0.48 6.94 5.28 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.5 0.5 8.14 4.9 ;
  END
END hbu

END LIBRARY
