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
  PIN snap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1066.46 0 1066.66 0.8 ;
    END
  END snap_valid
  PIN snap_clip
    DIRECTION SIDEWAYS ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1071.26 0 1071.46 0.8 ;
    END
  END snap_clip
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_valid
  OBS
     LAYER Metal1 ;
     RECT  0 0 2147.52 1073.52 ;
  END
END cwe

END LIBRARY
