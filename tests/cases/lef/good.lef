# The reference with one more obstruction, which may differ
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN block 0 0 ;
  SIZE 100 BY 80 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 40 0.72 40.2 ;
    END
  END data_in
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 50 79.28 50.2 80 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 20 30 28 39.74 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 60 30 68 39.74 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 1 1 99 79 ;
    LAYER Metal2 ;
      RECT 1 1 99 79 ;
    LAYER Metal3 ;
      RECT 1 1 99 79 ;
  END
END block
END LIBRARY
