# ============================================================================
# views_bad.lef : abstract with wrong size, edge, layer and obstructions
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tomcod_csi
  FOREIGN tomcod_csi 0 0 ;
  CLASS BLOCK ;
  SIZE 270.000 BY 171.18 ;
  PIN ch_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.0 171.096 100.024 171.18 ;
    END
  END ch_valid
  PIN rpt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.916 90.0 270.0 90.024 ;
    END
  END rpt_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 2.0 270.0 3.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.7 0 6.3 171.18 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 270.0 171.18 ;
    LAYER M2 ;
     RECT  0 0 270.0 171.18 ;
    LAYER M3 ;
     RECT  0 0 270.0 171.18 ;
    LAYER M4 ;
     RECT  0 0 270.0 171.18 ;
    LAYER M5 ;
     RECT  0 0 270.0 171.18 ;
    LAYER M6 ;
     RECT  0 0 270.0 171.18 ;
  END
END tomcod_csi
END LIBRARY
