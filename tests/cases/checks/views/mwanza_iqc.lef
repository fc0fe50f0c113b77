# Bad input of checks/views.py, written by hand: rst_ring_n is left out and tone_ack is an output.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO mwanza_iqc
  FOREIGN mwanza_iqc 0 0 ;
  CLASS BLOCK ;
  SIZE 520 BY 260 ;
  PIN clk_dsp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 260 259.28 260.2 260 ;
    END
  END clk_dsp
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0 199.9 0.72 200.1 ;
    END
  END clk_ring
  PIN clk_scan
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0 204.94 0.72 205.14 ;
    END
  END clk_scan
  PIN rst_dsp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0 209.98 0.72 210.18 ;
    END
  END rst_dsp_n
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0 220.06 0.72 220.26 ;
    END
  END test_mode
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0 225.1 0.72 225.3 ;
    END
  END scan_en
  PIN tone_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0 170.14 0.72 170.34 ;
    END
  END tone_ack
  PIN tone_req
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0 175.18 0.72 175.38 ;
    END
  END tone_req
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 20 520 24 ;
        RECT 0 80 520 84 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 26 520 30 ;
        RECT 0 86 520 90 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 520 260 ;
    LAYER Metal2 ;
      RECT 0 0 520 260 ;
    LAYER Metal3 ;
      RECT 0 0 520 260 ;
    LAYER Metal4 ;
      RECT 0 0 520 260 ;
    LAYER Metal5 ;
      RECT 0 0 520 260 ;
    LAYER TopMetal1 ;
      RECT 0 0 520 260 ;
  END
END mwanza_iqc

END LIBRARY
