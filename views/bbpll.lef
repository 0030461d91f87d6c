# Abstract of the baseband PLL bbpll
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bbpll
  CLASS BLOCK ;
  FOREIGN bbpll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 36.000 BY 28.000 ;
  SYMMETRY X Y ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 5.880 27.952 6.120 28.000 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.880 27.952 10.120 28.000 ;
    END
  END lock
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.880 27.952 14.120 28.000 ;
    END
  END enable
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.880 27.952 18.120 28.000 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 20.880 27.952 21.120 28.000 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.880 27.952 24.120 28.000 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 26.880 27.952 27.120 28.000 ;
    END
  END trim[3]
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 31.880 27.952 32.120 28.000 ;
    END
  END ref_clk
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M8 ;
        RECT 1.000 3.000 35.000 4.600 ;
        RECT 1.000 11.000 35.000 12.600 ;
        RECT 1.000 19.000 35.000 20.600 ;
    END
  END VDDPLL
  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M8 ;
        RECT 1.000 7.000 35.000 8.600 ;
        RECT 1.000 15.000 35.000 16.600 ;
        RECT 1.000 23.000 35.000 24.600 ;
    END
  END VSSPLL
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 36.000 27.880 ;
      RECT 0.000 27.880 5.780 28.000 ;
      RECT 6.220 27.880 9.780 28.000 ;
      RECT 10.220 27.880 13.780 28.000 ;
      RECT 14.220 27.880 17.780 28.000 ;
      RECT 18.220 27.880 20.780 28.000 ;
      RECT 21.220 27.880 23.780 28.000 ;
      RECT 24.220 27.880 26.780 28.000 ;
      RECT 27.220 27.880 31.780 28.000 ;
      RECT 32.220 27.880 36.000 28.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 36.000 27.600 ;
    LAYER M6 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 36.000 28.000 ;
  END
END bbpll

END LIBRARY
