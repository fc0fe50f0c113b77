// Sizing shared by the partition and the top
package iqc_config_pkg;

  // Complex taps on the conjugate branch. Two taps come nearest the planned
  // 27,000 cells per placed partition (runs/synth_first.rst).
  localparam int IMAGE_TAPS = 2;

endpackage
