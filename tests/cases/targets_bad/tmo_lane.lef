VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tmo_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 80 ;
  PIN in_y[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.9 4.0 40.0 4.1 ;
    END
  END in_y[0]
  PIN out_y[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.9 8.0 40.0 8.1 ;
    END
  END out_y[0]
END tmo_lane
END LIBRARY
