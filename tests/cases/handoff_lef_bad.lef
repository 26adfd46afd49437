VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pce_sector
  CLASS BLOCK ;
  FOREIGN pce_sector 0 0 ;
  SIZE 126.684 BY 190.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.312 189.996 63.336 190.08 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 126.684 190.08 ;
    LAYER M2 ;
      RECT  0 0 126.684 190.08 ;
  END
END pce_sector

END LIBRARY
