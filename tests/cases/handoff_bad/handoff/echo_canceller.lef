# ==============================================================================
# echo_canceller.lef: abstract with planted faults
# ==============================================================================

# d on the north edge, q on Metal4, no pin for r, a VDD tap on TopMetal2, a
# VSS tap off its position, tap 9 missing, Metal5 unobstructed and TopMetal2
# obstructed
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO echo_canceller
  FOREIGN echo_canceller 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.9 0 50.1 0.8 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  39.9 59.2 40.1 60 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  59.9 0 60.1 0.8 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2 0 8 60 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  22 0 28 60 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  42 0 48 60 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  62 0 68 60 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  82 0 88 60 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  12 0 18 60 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  32 0 38 60 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  54 0 60 60 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  72 0 78 60 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 60 ;
    LAYER Metal2 ;
     RECT  0 0 100 60 ;
    LAYER Metal3 ;
     RECT  0 0 100 60 ;
    LAYER Metal4 ;
     RECT  0 0 100 60 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 60 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 60 ;
  END
END echo_canceller

END LIBRARY
