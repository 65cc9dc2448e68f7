# Bad abstract of ntt_engine_1200: abstract.lef with s_axis_tdata[0] moved 0.096 um north

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ntt_engine_1200
  FOREIGN ntt_engine_1200 0 0 ;
  CLASS BLOCK ;
  SIZE 193.536 BY 120.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.48 0.084 60.504 ;
    END
  END clk
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 59.088 193.536 59.112 ;
    END
  END m_axis_tvalid
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.96 0.084 0.984 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.776 0.084 1.8 ;
    END
  END s_axis_tdata[1]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.776 0.084 31.8 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.452 23.184 193.536 23.208 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  181.68 1.071 183.28 119.889 ;
        RECT  160.08 1.071 161.68 119.889 ;
        RECT  138.48 1.071 140.08 119.889 ;
        RECT  116.88 1.071 118.48 119.889 ;
        RECT  95.28 1.071 96.88 119.889 ;
        RECT  73.68 1.071 75.28 119.889 ;
        RECT  52.08 1.071 53.68 119.889 ;
        RECT  30.48 1.071 32.08 119.889 ;
        RECT  8.88 1.071 10.48 119.889 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  178.48 1.071 180.08 119.889 ;
        RECT  156.88 1.071 158.48 119.889 ;
        RECT  135.28 1.071 136.88 119.889 ;
        RECT  113.68 1.071 115.28 119.889 ;
        RECT  92.08 1.071 93.68 119.889 ;
        RECT  70.48 1.071 72.08 119.889 ;
        RECT  48.88 1.071 50.48 119.889 ;
        RECT  27.28 1.071 28.88 119.889 ;
        RECT  5.68 1.071 7.28 119.889 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 193.536 120.96 ;
    LAYER LVTP ;
     RECT  0 0 193.536 120.96 ;
    LAYER RVTN ;
     RECT  0 0 193.536 120.96 ;
    LAYER RVTP ;
     RECT  0 0 193.536 120.96 ;
    LAYER SLVTN ;
     RECT  0 0 193.536 120.96 ;
    LAYER SLVTP ;
     RECT  0 0 193.536 120.96 ;
    LAYER M1 ;
     RECT  0 0 193.536 120.96 ;
    LAYER M2 ;
     RECT  0 0 193.536 120.96 ;
    LAYER M3 ;
     RECT  0 0 193.536 120.96 ;
    LAYER M4 ;
     RECT  0 0 193.536 120.96 ;
    LAYER M5 ;
     RECT  0 0 193.536 120.96 ;
    LAYER M6 ;
     RECT  0 0 193.536 120.96 ;
    LAYER M7 ;
     RECT  0 0 193.536 120.96 ;
    LAYER M8 ;
     RECT  0 0 193.536 120.96 ;
    LAYER M9 ;
     RECT  0 0 193.536 120.96 ;
  END
END ntt_engine_1200
END LIBRARY
