# mwanza_iqc_deep power grid: the base top's, straps, pitches and pins unchanged

source flow/mwanza_iqc/pdn.tcl
