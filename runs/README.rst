Runs
====

One row per run that decided something. Its record, beside this file, has the paths, the
diagnosis and the figures before and after. Timing is at the slow corner in func mode; hold is the
worst hold slack there. Overflow and DRC count belong to global and detailed routing, and stay
empty until a run reaches them. Area is the standard-cell area as placed.

==================  ===========  ============================  =======  ======  ======  ========  ===  ==========
record              level        stage reached                 WNS      TNS     hold    overflow  DRC  area (um2)
==================  ===========  ============================  =======  ======  ======  ========  ===  ==========
synth_first         iqc_channel  synthesis                     +0.16*                                  532,962
synth_first         mwanza_iqc   synthesis                     +0.01*                                  214,509
place_first         iqc_channel  placement, design repair      -0.009   -0.009  -0.39                  602,352
place_first         iqc_channel  placement, setup repair       +0.288   0       -0.39                  607,374
place_first         mwanza_iqc   placement, design repair      -0.340   -4.97   -0.52                  294,233
place_first         mwanza_iqc   placement, setup repair       +0.460   0       -0.52                  296,833
==================  ===========  ============================  =======  ======  ======  ========  ===  ==========

Figures marked * are synthesis's own estimate of the layout. Placement figures rest on ideal
clocks and on the partition's abstract and placed timing view, so they are estimates.

Pictures of the placed levels, written by ``make images``:

- ``iqc_channel_placed.png``
- ``mwanza_iqc_placed.png``
