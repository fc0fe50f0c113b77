VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iqc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 10 ;
    - u_chain0_first sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - u_chain0_falling sg13g2_sdfrbpq_1 + PLACED ( 30240 11340 ) N ;
    - u_chain0_last sg13g2_sdfrbpq_1 + PLACED ( 50400 11340 ) N ;
    - u_clock_invert sg13g2_inv_1 + PLACED ( 70560 11340 ) N ;
    - u_chain1_first sg13g2_sdfrbpq_1 + PLACED ( 10080 30240 ) N ;
    - u_chain1_last sg13g2_sdfrbpq_1 + PLACED ( 30240 30240 ) N ;
    - u_chain2_first sg13g2_sdfrbpq_1 + PLACED ( 10080 49140 ) N ;
    - u_chain2_last sg13g2_sdfrbpq_1 + PLACED ( 30240 49140 ) N ;
    - u_chain3_first sg13g2_sdfrbpq_1 + PLACED ( 10080 68040 ) N ;
    - u_reset_sync.stage1 sg13g2_sdfrbpq_1 + PLACED ( 30240 68040 ) N ;
END COMPONENTS
PINS 12 ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 50100 99640 ) N ;
    - rst_dsp_n + NET rst_dsp_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 55100 99640 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 60100 99640 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 65100 99640 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 10100 99640 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 15100 99640 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 20100 99640 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 25100 99640 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 75100 99640 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 80100 99640 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 85100 99640 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 90100 99640 ) N ;
END PINS
NETS 17 ;
    - clk_dsp ( PIN clk_dsp ) ( u_clock_invert A ) ( u_chain0_first CLK ) ( u_chain0_last CLK ) ( u_chain1_first CLK )
      ( u_chain1_last CLK ) ( u_chain2_first CLK ) ( u_chain2_last CLK ) ( u_chain3_first CLK ) ( u_reset_sync.stage1 CLK ) + USE CLOCK ;
    - clock_inverted ( u_clock_invert Y ) ( u_chain0_falling CLK ) + USE CLOCK ;
    - rst_dsp_n ( PIN rst_dsp_n ) ( u_chain0_first RESET_B ) ( u_chain0_falling RESET_B ) ( u_chain0_last RESET_B )
      ( u_chain1_first RESET_B ) ( u_chain1_last RESET_B ) ( u_chain2_first RESET_B ) ( u_chain2_last RESET_B )
      ( u_chain3_first RESET_B ) ( u_reset_sync.stage1 RESET_B ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_chain0_first SCE ) ( u_chain0_falling SCE ) ( u_chain0_last SCE ) ( u_chain1_first SCE )
      ( u_chain1_last SCE ) ( u_chain2_first SCE ) ( u_chain2_last SCE ) ( u_chain3_first SCE ) ( u_reset_sync.stage1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0_first SCD ) + USE SIGNAL ;
    - chain0_a ( u_chain0_first Q ) ( u_chain0_falling SCD ) + USE SIGNAL ;
    - chain0_b ( u_chain0_falling Q ) ( u_chain0_last SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0_last Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1_first SCD ) + USE SIGNAL ;
    - chain1_a ( u_chain1_first Q ) ( u_chain1_last SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1_last Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2_first SCD ) + USE SIGNAL ;
    - chain2_a ( u_chain2_first Q ) ( u_chain2_last SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2_last Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3_first SCD ) + USE SIGNAL ;
    - chain3_a ( u_chain3_first Q ) ( u_reset_sync.stage1 SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_reset_sync.stage1 Q ) + USE SIGNAL ;
END NETS
END DESIGN
