VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mwanza_iqc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 260000 ) ;
COMPONENTS 29 ;
    - u_root_mux_dsp.u_cell sg13g2_mux2_1 + PLACED ( 260160 200340 ) N ;
    - u_tie sg13g2_tiehi + PLACED ( 250080 200340 ) N ;
    - u_gate_ch0.u_cell sg13g2_slgcp_1 + PLACED ( 230400 185220 ) N ;
    - u_gate_ch1.u_cell sg13g2_slgcp_1 + PLACED ( 245280 185220 ) N ;
    - u_gate_ch2.u_cell sg13g2_slgcp_1 + PLACED ( 260160 185220 ) N ;
    - u_gate_ch3.u_cell sg13g2_slgcp_1 + PLACED ( 275040 185220 ) N ;
    - u_gate_calib.u_cell sg13g2_slgcp_1 + PLACED ( 230400 215460 ) N ;
    - u_gate_capture.u_cell sg13g2_slgcp_1 + PLACED ( 245280 215460 ) N ;
    - u_gate_egress.u_cell sg13g2_slgcp_1 + PLACED ( 260160 215460 ) N ;
    - u_gate_control.u_cell sg13g2_slgcp_1 + PLACED ( 275040 215460 ) N ;
    - u_channel0 iqc_channel + FIXED ( 20160 20000 ) N ;
    - u_channel1 iqc_channel + FIXED ( 140160 20000 ) N ;
    - u_channel2 iqc_channel + FIXED ( 260160 20000 ) N ;
    - u_channel3 iqc_channel + FIXED ( 380160 20000 ) N ;
    - u_send sg13g2_dfrbpq_1 + PLACED ( 100320 170100 ) N ;
    - u_slow0 sg13g2_dlygate4sd3_1 + PLACED ( 90240 155000 ) N ;
    - u_slow1 sg13g2_dlygate4sd3_1 + PLACED ( 80160 155000 ) N ;
    - u_slow2 sg13g2_dlygate4sd3_1 + PLACED ( 70080 155000 ) N ;
    - u_slow3 sg13g2_dlygate4sd3_1 + PLACED ( 60000 155000 ) N ;
    - u_slow4 sg13g2_dlygate4sd3_1 + PLACED ( 49920 155000 ) N ;
    - u_slow5 sg13g2_dlygate4sd3_1 + PLACED ( 39840 155000 ) N ;
    - u_slow6 sg13g2_dlygate4sd3_1 + PLACED ( 29760 155000 ) N ;
    - u_slow7 sg13g2_dlygate4sd3_1 + PLACED ( 19680 155000 ) N ;
    - u_take0 sg13g2_dfrbpq_1 + PLACED ( 70080 200340 ) N ;
    - u_take1 sg13g2_dfrbpq_1 + PLACED ( 190080 200340 ) N ;
    - u_take2 sg13g2_dfrbpq_1 + PLACED ( 310080 200340 ) N ;
    - u_take3 sg13g2_dfrbpq_1 + PLACED ( 430080 200340 ) N ;
    - u_calib_reg sg13g2_dfrbpq_1 + PLACED ( 200160 230580 ) N ;
    - u_capture_reg sg13g2_dfrbpq_1 + PLACED ( 320160 230580 ) N ;
END COMPONENTS
PINS 9 ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 260100 259640 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 200000 ) N ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 205040 ) N ;
    - rst_dsp_n + NET rst_dsp_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 210080 ) N ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 215120 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 220160 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 225200 ) N ;
    - tone_ack + NET tone_ack + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 170240 ) N ;
    - tone_req + NET tone_req + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 175280 ) N ;
END PINS
NETS 37 ;
    - clk_dsp ( PIN clk_dsp ) ( u_root_mux_dsp.u_cell A0 ) + USE CLOCK ;
    - clk_scan ( PIN clk_scan ) ( u_root_mux_dsp.u_cell A1 ) + USE CLOCK ;
    - clk_ring ( PIN clk_ring ) + USE CLOCK ;
    - rst_ring_n ( PIN rst_ring_n ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_root_mux_dsp.u_cell S ) ( u_gate_ch0.u_cell SCE ) ( u_gate_ch1.u_cell SCE )
      ( u_gate_ch2.u_cell SCE ) ( u_gate_ch3.u_cell SCE ) ( u_gate_calib.u_cell SCE ) ( u_gate_capture.u_cell SCE )
      ( u_gate_egress.u_cell SCE ) ( u_gate_control.u_cell SCE ) ( u_channel0 test_mode ) ( u_channel1 test_mode )
      ( u_channel2 test_mode ) ( u_channel3 test_mode ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_channel0 scan_en ) ( u_channel1 scan_en ) ( u_channel2 scan_en ) ( u_channel3 scan_en ) + USE SIGNAL ;
    - clock_root ( u_root_mux_dsp.u_cell X ) ( u_gate_ch0.u_cell CLK ) ( u_gate_ch1.u_cell CLK ) ( u_gate_ch2.u_cell CLK )
      ( u_gate_ch3.u_cell CLK ) ( u_gate_calib.u_cell CLK ) ( u_gate_capture.u_cell CLK ) ( u_gate_egress.u_cell CLK )
      ( u_gate_control.u_cell CLK ) + USE CLOCK ;
    - gate_open ( u_tie L_HI ) ( u_gate_ch0.u_cell GATE ) ( u_gate_ch1.u_cell GATE ) ( u_gate_ch2.u_cell GATE )
      ( u_gate_ch3.u_cell GATE ) ( u_gate_calib.u_cell GATE ) ( u_gate_capture.u_cell GATE ) ( u_gate_egress.u_cell GATE )
      ( u_gate_control.u_cell GATE ) + USE SIGNAL ;
    - clock_ch0 ( u_gate_ch0.u_cell GCLK ) ( u_channel0 clk_dsp ) + USE CLOCK ;
    - clock_ch1 ( u_gate_ch1.u_cell GCLK ) ( u_channel1 clk_dsp ) + USE CLOCK ;
    - clock_ch2 ( u_gate_ch2.u_cell GCLK ) ( u_channel2 clk_dsp ) + USE CLOCK ;
    - clock_ch3 ( u_gate_ch3.u_cell GCLK ) ( u_channel3 clk_dsp ) + USE CLOCK ;
    - clock_calib ( u_gate_calib.u_cell GCLK ) ( u_calib_reg CLK ) + USE CLOCK ;
    - clock_capture ( u_gate_capture.u_cell GCLK ) ( u_capture_reg CLK ) + USE CLOCK ;
    - clock_egress ( u_gate_egress.u_cell GCLK ) ( u_send CLK ) + USE CLOCK ;
    - clock_control ( u_gate_control.u_cell GCLK ) ( u_take0 CLK ) ( u_take1 CLK ) ( u_take2 CLK ) ( u_take3 CLK ) + USE CLOCK ;
    - rst_dsp_n ( PIN rst_dsp_n ) ( u_channel0 rst_dsp_n ) ( u_channel1 rst_dsp_n ) ( u_channel2 rst_dsp_n )
      ( u_channel3 rst_dsp_n ) ( u_send RESET_B ) ( u_take0 RESET_B ) ( u_take1 RESET_B ) ( u_take2 RESET_B )
      ( u_take3 RESET_B ) ( u_calib_reg RESET_B ) ( u_capture_reg RESET_B ) + USE SIGNAL ;
    - tone_ack ( PIN tone_ack ) ( u_send D ) + USE SIGNAL ;
    - send ( u_send Q ) ( u_slow0 A ) ( u_channel1 adc_i[0] ) ( u_channel2 adc_i[0] ) ( u_channel3 adc_i[0] ) + USE SIGNAL ;
    - slow0 ( u_slow0 X ) ( u_slow1 A ) + USE SIGNAL ;
    - slow1 ( u_slow1 X ) ( u_slow2 A ) + USE SIGNAL ;
    - slow2 ( u_slow2 X ) ( u_slow3 A ) + USE SIGNAL ;
    - slow3 ( u_slow3 X ) ( u_slow4 A ) + USE SIGNAL ;
    - slow4 ( u_slow4 X ) ( u_slow5 A ) + USE SIGNAL ;
    - slow5 ( u_slow5 X ) ( u_slow6 A ) + USE SIGNAL ;
    - slow6 ( u_slow6 X ) ( u_slow7 A ) + USE SIGNAL ;
    - slow7 ( u_slow7 X ) ( u_channel0 adc_i[0] ) + USE SIGNAL ;
    - valid0 ( u_channel0 out_valid ) ( u_take0 D ) + USE SIGNAL ;
    - valid1 ( u_channel1 out_valid ) ( u_take1 D ) + USE SIGNAL ;
    - valid2 ( u_channel2 out_valid ) ( u_take2 D ) + USE SIGNAL ;
    - valid3 ( u_channel3 out_valid ) ( u_take3 D ) + USE SIGNAL ;
    - tone_req ( PIN tone_req ) ( u_take0 Q ) + USE SIGNAL ;
    - take1 ( u_take1 Q ) ( u_calib_reg D ) + USE SIGNAL ;
    - take2 ( u_take2 Q ) ( u_capture_reg D ) + USE SIGNAL ;
    - take3 ( u_take3 Q ) + USE SIGNAL ;
    - calib_result ( u_calib_reg Q ) + USE SIGNAL ;
    - capture_result ( u_capture_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
