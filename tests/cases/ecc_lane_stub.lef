# Written by tests/cases/make_cases.py; edit that script, not this file.
VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO ecc_lane
  CLASS BLOCK ;
  FOREIGN ecc_lane 0 0 ;
  SIZE 20.000 BY 12.000 ;
  PIN dfi_rddata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.000 11.900 2.024 12.000 ;
    END
  END dfi_rddata[0]
  PIN clk_dfi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.000 11.900 4.024 12.000 ;
    END
  END clk_dfi
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.000 0.000 2.024 0.100 ;
    END
  END clk_core
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.000 0.000 4.024 0.100 ;
    END
  END req_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.000 0.000 6.024 0.100 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.000 0.000 8.024 0.100 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.000 0.000 10.024 0.100 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.000 0.000 12.024 0.100 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.000 0.000 14.024 0.100 ;
    END
  END scan_out[1]
  OBS
    LAYER M1 ;
      RECT 0 0 20.000 12.000 ;
  END
END ecc_lane

END LIBRARY
