VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO upwind_xct
  FOREIGN upwind_xct 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN ct_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 9.988 0.084 10.012 ;
    END
  END ct_tvalid
  PIN ct_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 10.180 0.084 10.204 ;
    END
  END ct_tlast
  PIN ct_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 10.372 0.084 10.396 ;
    END
  END ct_tready
  PIN ct_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 10.564 0.084 10.588 ;
    END
  END ct_tdata[0]
  PIN ct_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 10.756 0.084 10.780 ;
    END
  END ct_tdata[2]
  PIN ct_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 10.948 0.084 10.972 ;
    END
  END ct_tdata[1]
  PIN ct_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 11.140 0.084 11.164 ;
    END
  END ct_tdata[3]
  PIN mb_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 11.988 40.000 12.012 ;
    END
  END mb_tvalid
  PIN mb_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 12.180 40.000 12.204 ;
    END
  END mb_tready
  PIN mb_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 12.372 40.000 12.396 ;
    END
  END mb_tdata[1]
  PIN mb_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 12.564 40.000 12.588 ;
    END
  END mb_tdata[0]
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 29.916 20.012 30.000 ;
    END
  END apb_psel
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.180 29.916 20.204 30.000 ;
    END
  END apb_penable
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.988 0.000 21.012 0.084 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.180 0.000 21.204 0.084 ;
    END
  END core_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.372 0.000 21.396 0.084 ;
    END
  END scan_en
  PIN irq
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.564 0.000 21.588 0.084 ;
    END
  END irq
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.000 2.000 7.000 28.000 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0.5 0.5 39.5 29.5 ;
  END
END upwind_xct

END LIBRARY
