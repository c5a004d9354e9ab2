VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rap_top
  FOREIGN rap_top 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN clk_px
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  19.984 0 20.016 0.4 ;
    END
  END clk_px
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.2 0 5.8 20 ;
    END
    PORT
      LAYER M9 ;
        RECT  24.2 0 25.8 20 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  14.2 0 15.8 20 ;
    END
    PORT
      LAYER M9 ;
        RECT  34.2 0 35.8 20 ;
    END
  END VSS
  OBS
    LAYER M7 ;
     RECT  0 0 40 20 ;
    LAYER M8 ;
     RECT  0 0 40 20 ;
    LAYER M9 ;
     RECT  0 0 40 20 ;
  END
END rap_top

END LIBRARY
