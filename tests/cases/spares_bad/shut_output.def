# Two spare inverters of one cluster, where another net's Metal2 wire runs over the output pin of
# spare_0_4 and none is near spare_0_5. flow/check_spares.tcl must refuse spare_0_4/Y alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iqc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9600 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 20 BY 1 STEP 480 0 ;
TRACKS X 0 DO 21 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 19 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 21 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 19 STEP 420 LAYER Metal2 ;
COMPONENTS 3 ;
    - spare_0_4 sg13g2_inv_1 + PLACED ( 960 0 ) N ;
    - spare_0_5 sg13g2_inv_1 + PLACED ( 2880 0 ) N ;
    - spare_0_tielo1 sg13g2_tielo + PLACED ( 4800 0 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_0_tielo1_net ( spare_0_tielo1 L_LO ) ( spare_0_4 A ) ( spare_0_5 A ) + USE SIGNAL ;
    - u_wl_fir.passing + USE SIGNAL
      + ROUTED Metal2 ( 1920 300 ) ( 1920 7260 ) ;
END NETS
END DESIGN
