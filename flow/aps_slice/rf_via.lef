VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

VIA VIA45_RF_2CUT DEFAULT
  LAYER M4 ;
    RECT -0.108 -0.041 0.108 -0.017 ;
    RECT -0.108 0.017 0.108 0.041 ;
  LAYER V4 ;
    RECT -0.108 -0.041 0.108 -0.017 ;
    RECT -0.108 0.017 0.108 0.041 ;
  LAYER M5 ;
    RECT -0.108 -0.041 0.108 0.041 ;
END VIA45_RF_2CUT

END LIBRARY
