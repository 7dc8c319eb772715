VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cwe
  FOREIGN cwe 0 0 ;
  CLASS BLOCK ;
  SIZE 2147.52 BY 1073.52 ;
  PIN snap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  15.26 0 15.46 0.8 ;
    END
  END snap_data[0]
  PIN snap_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  23.425 0 23.625 0.8 ;
    END
  END snap_data[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1076.06 0 1076.26 0.8 ;
    END
  END clk
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1726.46 0 1726.66 0.8 ;
    END
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2112.16 0 2114.36 1073.52 ;
        RECT  2036.56 0 2038.76 1073.52 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2074.36 0 2076.56 1073.52 ;
        RECT  1998.76 0 2000.96 1073.52 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2147.52 1073.52 ;
  END
END cwe
END LIBRARY
