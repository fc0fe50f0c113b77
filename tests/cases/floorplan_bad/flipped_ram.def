# A partition whose upper RAM stands pins-up (FS), with an ADC pin on the north edge and chain 3
# ending on a synchronizer's first stage. flow/check_floorplan.py must refuse it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iqc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 711360 1338120 ) ;
ROW ROW_0 CoreSite 3840 3780 FS DO 1466 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 7560 N DO 1466 BY 1 STEP 480 0 ;
ROW ROW_351 CoreSite 3840 1330560 N DO 1466 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_coef_ram_lo.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 290880 1199520 ) N ;
    - u_coef_ram_hi.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 290880 1020060 ) FS ;
    - u_ingress.adc_i_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 200160 7560 ) N ;
    - u_ingress.adc_i_q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 220320 7560 ) N ;
    - u_sync.stage1$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 240480 7560 ) N ;
    - u_sync.stage2$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 260640 7560 ) N ;
END COMPONENTS
PINS 12 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -665280 ) ( 2000 665280 )
        + FIXED ( 16500 669060 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -665280 ) ( 2000 665280 )
        + FIXED ( 41500 669060 ) N ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -380 ) ( 100 380 )
        + PLACED ( 355680 1337740 ) N ;
    - adc_i[0] + NET adc_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -380 ) ( 100 380 )
        + PLACED ( 300000 1337740 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -380 ) ( 100 380 )
        + PLACED ( 400000 1337740 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -380 ) ( 100 380 )
        + PLACED ( 402400 1337740 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -380 ) ( 100 380 )
        + PLACED ( 404800 1337740 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -380 ) ( 100 380 )
        + PLACED ( 407200 1337740 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -380 ) ( 100 380 )
        + PLACED ( 409600 1337740 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -380 ) ( 100 380 )
        + PLACED ( 412000 1337740 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -380 ) ( 100 380 )
        + PLACED ( 414400 1337740 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -380 ) ( 100 380 )
        + PLACED ( 416800 1337740 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 16500 3780 ) ( 16500 1334340 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 41500 3780 ) ( 41500 1334340 ) ;
END SPECIALNETS
NETS 9 ;
    - clk_dsp ( PIN clk_dsp ) ( u_ingress.adc_i_q\[0\]$_DFF_P_ CLK ) ( u_ingress.adc_i_q\[1\]$_DFF_P_ CLK ) ( u_sync.stage1$_DFF_PN0_ CLK ) ( u_sync.stage2$_DFF_PN0_ CLK ) + USE CLOCK ;
    - adc_i[0] ( PIN adc_i[0] ) ( u_ingress.adc_i_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress.adc_i_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ingress.adc_i_q\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_sync.stage2$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_sync.stage1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - chain_0 ( PIN scan_out[0] ) ( u_ingress.adc_i_q\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - chain_1 ( PIN scan_out[1] ) ( u_ingress.adc_i_q\[1\]$_DFF_P_ Q ) + USE SIGNAL ;
    - chain_2 ( PIN scan_out[2] ) ( u_sync.stage2$_DFF_PN0_ Q ) + USE SIGNAL ;
    - chain_3 ( PIN scan_out[3] ) ( u_sync.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
