VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO oam_pll
  CLASS BLOCK ;
  FOREIGN oam_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 25.000 BY 25.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 5.988 24.760 6.012 25.000 ;
    END
  END ref_clk
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 18.996 24.760 19.020 25.000 ;
    END
  END clk_out
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.588 0.000 9.612 0.240 ;
    END
  END enable
  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.548 0.000 10.572 0.240 ;
    END
  END cfg[0]
  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.508 0.000 11.532 0.240 ;
    END
  END cfg[1]
  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.468 0.000 12.492 0.240 ;
    END
  END cfg[2]
  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.428 0.000 13.452 0.240 ;
    END
  END cfg[3]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.348 0.000 15.372 0.240 ;
    END
  END lock
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.776 0.000 2.320 25.000 ;
        RECT 7.920 0.000 8.464 25.000 ;
        RECT 14.064 0.000 14.608 25.000 ;
        RECT 20.208 0.000 20.752 25.000 ;
    END
  END VDDPLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 4.848 0.000 5.392 25.000 ;
        RECT 10.992 0.000 11.536 25.000 ;
        RECT 17.136 0.000 17.680 25.000 ;
        RECT 23.280 0.000 23.824 25.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 25.000 25.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 25.000 25.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 25.000 25.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 25.000 25.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 25.000 25.000 ;
    LAYER M5 ;
      RECT 0.000 0.240 25.000 24.760 ;
      RECT 0.000 24.760 5.988 25.000 ;
      RECT 6.012 24.760 18.996 25.000 ;
      RECT 19.020 24.760 25.000 25.000 ;
      RECT 0.000 0.000 9.588 0.240 ;
      RECT 9.612 0.000 10.548 0.240 ;
      RECT 10.572 0.000 11.508 0.240 ;
      RECT 11.532 0.000 12.468 0.240 ;
      RECT 12.492 0.000 13.428 0.240 ;
      RECT 13.452 0.000 15.348 0.240 ;
      RECT 15.372 0.000 25.000 0.240 ;
    LAYER M7 ;
      RECT 0.000 0.000 1.776 25.000 ;
      RECT 2.320 0.000 4.848 25.000 ;
      RECT 5.392 0.000 7.920 25.000 ;
      RECT 8.464 0.000 10.992 25.000 ;
      RECT 11.536 0.000 14.064 25.000 ;
      RECT 14.608 0.000 17.136 25.000 ;
      RECT 17.680 0.000 20.208 25.000 ;
      RECT 20.752 0.000 23.280 25.000 ;
      RECT 23.824 0.000 25.000 25.000 ;
  END
END oam_pll

END LIBRARY
