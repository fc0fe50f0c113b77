# mwanza_iqc_deep floorplan: the base top's, on the strip that the 512 x 32 RAMs set

source flow/mwanza_iqc/floorplan.tcl
