VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_case
  FOREIGN views_case 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 60 ;
  PIN bmp_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  119.28 20.06 120 20.26 ;
    END
  END bmp_last
  PIN fft_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.54 0.72 20.74 ;
    END
  END fft_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  7 25 13 35 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  27 25 33 35 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  47 25 53 35 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  67 25 73 35 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  87 25 93 35 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  107 25 113 35 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  14 25 20 35 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  34 25 40 35 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  54 25 60 35 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  74 25 80 35 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  94 25 100 35 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 120 60 ;
    LAYER Metal2 ;
     RECT  0 0 120 60 ;
    LAYER Metal3 ;
     RECT  0 0 120 60 ;
    LAYER Metal4 ;
     RECT  0 0 120 60 ;
    LAYER Metal5 ;
     RECT  0 0 120 60 ;
    LAYER TopMetal1 ;
     RECT  0 0 120 60 ;
    LAYER TopMetal2 ;
     RECT  0 0 120 60 ;
  END
END views_case
END LIBRARY
