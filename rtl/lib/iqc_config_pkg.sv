// Sizing shared by the partition and the top
package iqc_config_pkg;

  // Complex taps on the conjugate branch. Two taps come nearest the planned
  // 27,000 cells per placed partition (runs/synth_first.rst).
  localparam int IMAGE_TAPS = 2;

  // carry-save tree sizing
  function automatic int rows_after_level(input int rows);
    return rows / 3 * 2 + rows % 3;
  endfunction

  function automatic int tree_levels(input int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after_level(rows);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at_level(input int rows, input int level);
    for (int l = 0; l < level; l++) begin
      rows = rows_after_level(rows);
    end
    return rows;
  endfunction

endpackage
