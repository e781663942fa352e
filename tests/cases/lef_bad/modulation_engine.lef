VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO modulation_engine
  FOREIGN modulation_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 1494.24 BY 1156.68 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 44 0.72 44.2 ;
    END
  END core_clk
  PIN cal_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal3 ;
        RECT  0 230.48 0.72 230.68 ;
    END
  END cal_valid
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.92 0.72 454.12 ;
    END
  END scan_enable
  PIN dds_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  701.18 1155.96 701.38 1156.68 ;
    END
  END dds_valid
  PIN sdm_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1493.52 520.28 1494.24 520.48 ;
    END
  END sdm_valid
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  785.66 1155.96 785.86 1156.68 ;
    END
  END ahb_hready
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  60.38 11.12 62.58 1145.56 ;
      LAYER Metal5 ;
        RECT  10.08 600.1 1484.16 602.3 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  135.98 11.12 138.18 1145.56 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER Metal2 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER Metal3 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER Metal4 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER Metal5 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER TopMetal1 ;
     RECT  0 0 1494.24 1156.68 ;
    LAYER TopMetal2 ;
     RECT  400 300 900 700 ;
  END
END modulation_engine
END LIBRARY
