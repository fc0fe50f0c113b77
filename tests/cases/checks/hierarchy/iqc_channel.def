VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iqc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_in sg13g2_dfrbpq_1 + PLACED ( 20160 30240 ) N ;
    - u_delay0 sg13g2_dlygate4sd3_1 + PLACED ( 40320 30240 ) N ;
    - u_delay1 sg13g2_dlygate4sd3_1 + PLACED ( 50400 30240 ) N ;
    - u_delay2 sg13g2_dlygate4sd3_1 + PLACED ( 60480 30240 ) N ;
    - u_delay3 sg13g2_dlygate4sd3_1 + PLACED ( 70560 30240 ) N ;
    - u_out sg13g2_dfrbpq_1 + PLACED ( 30240 60480 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 50100 99640 ) N ;
    - rst_dsp_n + NET rst_dsp_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 60100 99640 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 70100 99640 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 80100 99640 ) N ;
    - adc_i[0] + NET adc_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 20100 360 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 30100 99640 ) N ;
END PINS
NETS 11 ;
    - clk_dsp ( PIN clk_dsp ) ( u_in CLK ) ( u_delay0 A ) + USE CLOCK ;
    - clock_delayed0 ( u_delay0 X ) ( u_delay1 A ) + USE CLOCK ;
    - clock_delayed1 ( u_delay1 X ) ( u_delay2 A ) + USE CLOCK ;
    - clock_delayed2 ( u_delay2 X ) ( u_delay3 A ) + USE CLOCK ;
    - clock_late ( u_delay3 X ) ( u_out CLK ) + USE CLOCK ;
    - rst_dsp_n ( PIN rst_dsp_n ) ( u_in RESET_B ) ( u_out RESET_B ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - adc_i[0] ( PIN adc_i[0] ) ( u_in D ) + USE SIGNAL ;
    - sample ( u_in Q ) ( u_out D ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_out Q ) + USE SIGNAL ;
END NETS
END DESIGN
