# A deep-capture top whose stacked pairs keep the base top's 7.56 um band over them: the lower RAM
# stands 45.36 um over the strip's first row and 46.80 um under the upper one, both under the
# 48.66 um that the pin bands need. It holds only the partitions, the RAMs and the supply and scan
# pins, so the grid, scan and spare checks fail too. flow/check_floorplan.py must refuse it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mwanza_iqc_deep ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2702880 1803060 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 5547 BY 1 STEP 480 0 ;
ROW ROW_336 CoreSite 20160 1292760 N DO 5547 BY 1 STEP 480 0 ;
ROW ROW_464_1 CoreSite 20160 1776600 N DO 469 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_capture.u_ram_cor0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 250080 1338120 ) N ;
    - u_capture.u_ram_cor1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 922080 1338120 ) N ;
    - u_capture.u_ram_cor2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1594080 1338120 ) N ;
    - u_capture.u_ram_cor3.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2266080 1338120 ) N ;
    - u_capture.u_ram_raw0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 250080 1576260 ) N ;
    - u_capture.u_ram_raw1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 922080 1576260 ) N ;
    - u_capture.u_ram_raw2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1594080 1576260 ) N ;
    - u_capture.u_ram_raw3.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2266080 1576260 ) N ;
    - u_channel0 iqc_channel + FIXED ( 20160 35280 ) N ;
    - u_channel1 iqc_channel + FIXED ( 692160 35280 ) N ;
    - u_channel2 iqc_channel + FIXED ( 1364160 35280 ) N ;
    - u_channel3 iqc_channel + FIXED ( 2036160 35280 ) N ;
END COMPONENTS
PINS 42 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -2000 ) ( 1000 2000 )
        + LAYER TopMetal2 ( -2701880 -2000 ) ( -2699880 2000 )
        + FIXED ( 2701880 1769350 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1000 -2000 ) ( 1000 2000 )
        + LAYER TopMetal2 ( -2701880 -2000 ) ( -2699880 2000 )
        + FIXED ( 2701880 1763350 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1489320 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1440180 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1435140 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1430100 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1425060 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1420020 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1415400 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1410360 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1405320 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1400280 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1395660 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1484700 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1479660 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1474620 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1469580 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1464960 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1459920 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1454880 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1449840 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1444800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1390620 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1341060 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1336020 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1330980 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1326360 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1321320 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1316280 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1311240 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1306620 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1301580 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1296540 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1385580 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1380540 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1375500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1370880 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1365840 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1360800 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1355760 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1351140 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1346100 ) N ;
END PINS
END DESIGN
