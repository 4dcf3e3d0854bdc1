VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
PINS 4 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 10000 30000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 30000 30000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 50000 30000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 70000 30000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 90000 30000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 110000 30000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 17000 30000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 37000 30000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 57000 30000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 77000 30000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 97000 30000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -5000 ) ( 3000 5000 )
        + FIXED ( 113000 30000 ) N ;
    - bmp_last + NET bmp_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 119640 20160 ) N ;
    - fft_valid + NET fft_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 20160 ) N ;
END PINS
END DESIGN
