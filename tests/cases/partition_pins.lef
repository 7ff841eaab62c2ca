VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO oam_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 114.912 BY 230.04 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 57.456 229.956 57.48 230.04 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 105.456 229.956 105.48 230.04 ;
    END
  END in_data[0]
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 105.36 0 105.384 0.084 ;
    END
  END out_data[0]
  PIN time_sec[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 114.828 221.568 114.912 221.592 ;
    END
  END time_sec[0]
  PIN bus_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 114.828 11.568 114.912 11.592 ;
    END
  END bus_ack
END oam_pipe
END LIBRARY
