VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rce
  FOREIGN rce 0 0 ;
  CLASS BLOCK ;
  SIZE 2220.48 BY 1470.42 ;
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  300.0 0 300.2 0.72 ;
    END
  END adc_data[0]
  PIN map_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  2219.76 450.08 2220.48 450.28 ;
    END
  END map_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  748.22 0 748.42 0.72 ;
    END
  END hclk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3146 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  1497.98 0 1498.18 0.72 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  23.2 0 26.4 1470.42 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  61.0 0 64.2 1470.42 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  4.8 3.78 2215.68 1466.64 ;
    LAYER Metal2 ;
     RECT  1.0 1.0 2219.48 1469.42 ;
    LAYER Metal3 ;
     RECT  1.0 1.0 2219.48 1469.42 ;
    LAYER Metal4 ;
     RECT  1.0 1.0 2219.48 1469.42 ;
    LAYER Metal5 ;
     RECT  1.0 1.0 2219.48 1469.42 ;
    LAYER TopMetal2 ;
     RECT  100.0 100.0 200.0 200.0 ;
  END
END rce

END LIBRARY
