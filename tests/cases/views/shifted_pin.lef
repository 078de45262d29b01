VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.024 0.084 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 5 10 5.024 ;
    END
  END y
  OBS
    LAYER M1 ;
     RECT  0 0 10 10 ;
    LAYER M2 ;
     RECT  0 0 10 10 ;
    LAYER M3 ;
     RECT  0 0 10 10 ;
    LAYER M4 ;
     RECT  0 0 10 5 ;
  END
END small
END LIBRARY
