VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.20 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  WIDTH 0.19 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.20 ;
END Metal3

LAYER Via3
  TYPE CUT ;
  WIDTH 0.19 ;
END Via3

LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.20 ;
END Metal4

LAYER Via4
  TYPE CUT ;
  WIDTH 0.19 ;
END Via4

LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.20 ;
END Metal5

VIA Via2_YX DEFAULT
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.145 -0.1 0.145 0.1 ;
END Via2_YX

VIA Via3_XY DEFAULT
  LAYER Metal3 ;
    RECT -0.145 -0.1 0.145 0.1 ;
  LAYER Via3 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal4 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via3_XY

VIA Via4_YX DEFAULT
  LAYER Metal4 ;
    RECT -0.1 -0.145 0.1 0.145 ;
  LAYER Via4 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal5 ;
    RECT -0.145 -0.1 0.145 0.1 ;
END Via4_YX

MACRO RM_IHPSG13_1P_64x64_c2_bm_bist
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 784.48 BY 64.36 ;
END RM_IHPSG13_1P_64x64_c2_bm_bist

END LIBRARY
