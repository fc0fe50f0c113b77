VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO iqc_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN clk_dsp
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT 50 99.28 50.2 100 ;
    END
  END clk_dsp
  PIN rst_dsp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 60 99.28 60.2 100 ;
    END
  END rst_dsp_n
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 70 99.28 70.2 100 ;
    END
  END test_mode
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 80 99.28 80.2 100 ;
    END
  END scan_en
  PIN adc_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 20 0 20.2 0.72 ;
    END
  END adc_i[0]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 30 99.28 30.2 100 ;
    END
  END out_valid
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 100 ;
  END
END iqc_channel

END LIBRARY
