Floorplan trial of the deep-capture top
=======================================

The deep-capture top holds eight 512 x 32 capture RAMs (416.64 x 191.34 um) over the base top's
row of partitions. We took two arrangements of each channel's pair to global route on the same
netlist and settings, and kept the stacked one.

- Stacked: the base top's arrangement, both RAMs in R0 over the east part of the partition with
  their pins down, 49.14 um of rows under the pair and 50.58 um between its RAMs, 5.22 um over it.
  The strip is 129 rows, and the die 2702.88 x 1803.06 um.
- Side by side: the first RAM in R90 with its pins east, the second in R270 with its pins west,
  both facing one band of 97.62 um between them, the pair against the partition's east edge. The
  RAM's Metal4 supply pins then run across, so the grid joins them from the core's TopMetal1 straps
  by stacked vias instead of Metal5 straps.

The netlist is the deep top's synthesis of the skeleton RTL of f565778 (15,052 cells, the capture
behaviour not yet written), at 6.06 ns. Both runs use the settings of d2e8ddc, with the side
arrangement built by ``make grt-deep DEEP_PAIRS=side``.

Strip height of the side arrangement
------------------------------------

A pair side by side needs 113 rows (the RAM's 416.64 um and its halos). At 114 rows the placed
strip came to 67.9% against the check's ceiling of 62%. The floorplan's own sizing, 60% of the
strip for the cells with scan and 15% for the tree and repair, asks for 442.93 um, so the side
arrangement takes 119 rows (449.82 um), where the strip places at 61.8%. The stacked strip is set
by its RAMs, not its cells, and places at 52.5%.

With the RAMs one row over the strip's bottom (variant a), the global route overflowed by one
Metal4 track under channel 1's second RAM, where the wires from the partition's coefficient ports
climb into the strip and have no rows under the RAM to turn in. Raising the RAMs by four rows
(variant b, 15.12 um under them) cleared it.

Figures
-------

Global route at 6.06 ns, slow corner for setup, worst hold of both corners, on the routes'
estimates. Overflow is the final route's, in tracks over the adjusted capacity. Area is the
standard-cell area as placed.

==================  ==============  ==========  =========  ======  ======  ========  ===========
arrangement         die (um)        die (mm2)   setup WNS  TNS     hold    overflow  cells (um2)
==================  ==============  ==========  =========  ======  ======  ========  ===========
stacked, 129 rows   2702.88 x       4.8735      +0.021     0       +0.006  0         350,529
                    1803.06
side a, 119 rows    2702.88 x       4.7713      -0.003     -0.032  -0.035  1         350,032
                    1765.26
side b, 119 rows    2702.88 x       4.7713      +0.026     0       -0.024  0         350,032
                    1765.26
==================  ==============  ==========  =========  ======  ======  ========  ===========

From ``build/mwanza_iqc_deep/logs/5_1_grt.log``, stacked and side b::

    stacked  Total          1333604        279985           20.99%             0 /  0 /  0
    stacked  Tightest area (1238.4, 1540.8) (1267.2, 1569.6) um: 121% of what detailed routing can fill; 1.9% of the die is above 100%.
    side b   Total          1263033        292875           23.19%             0 /  0 /  0
    side b   Tightest area (878.4, 1238.4) (907.2, 1267.2) um: 121% of what detailed routing can fill; 0.9% of the die is above 100%.

The worst setup path of both is an ADC port into a partition (``adc1_i[4]`` and ``adc2_i[7]``),
which the arrangement does not touch. Side b's hold miss is at channel 1's raw RAM, from
``u_capture.raw_address[5]`` into ``u_ram_raw1.u_macro/A_ADDR``, which repair holds to a larger
uncertainty than the report's and had not closed on the global routes.

We also took both through detailed routing and the final stage, outside the trial's rule:

==================  ============  ============  ===
arrangement         setup, slow   hold, fast    DRC
==================  ============  ============  ===
stacked             +0.053        +0.083        0
side b              +0.118        +0.044        0
==================  ============  ============  ===

Choice
------

The stacked pairs are kept. At global route they end without overflow and meet setup and hold.
The side arrangement saves 0.102 mm2 of die (2.1%), but its first placement overflowed, and its
second, which routes, misses hold at a RAM's address pins on the global routes. Both close once
routed, so the margin between them is small, and two things decide it. The side strip is sized by
its cells and places at 61.8% against the check's 62% before the capture behaviour is written, so
the larger correlator sums and the extra ring stage would push it to a 120th row. The stacked strip
keeps ten points of room. And the side pair's supply reaches the RAM only through vias from the
TopMetal1 straps that happen to cross it, whose drop was not analysed here.

The locked area limit is the stacked outline, 4,873,500 um2, which the kept layout meets at
4,873,455 um2 (1.50:1). The side arrangement would have come to 1.53:1.

Pictures
--------

The placed strip of each, written from ``3_3_place.def`` by ``flow/image.tcl``:
``deep_floorplan_trial_stacked.png`` and ``deep_floorplan_trial_side.png`` (side b).

Not checked
-----------

The side arrangement's static drop and its antenna ratios in the stricter deck were not run, nor
was either arrangement taken to sign-off. Only variants a and b of the side arrangement were
tried; a wider shared band or another strip height was not.
