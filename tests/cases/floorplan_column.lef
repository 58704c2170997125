VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO column
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 86.4 ;
  PIN cclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.98 86.208 5.004 86.4 ;
    END
  END cclk
  OBS
    LAYER M1 ;
      RECT 0 0 10 86.4 ;
  END
END column
END LIBRARY
