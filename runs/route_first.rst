First routing of both levels
============================

RTL at 174fd6e with ``IMAGE_TAPS`` 2, ``make gds-channel views gds-top`` on 8 threads. The
partition took 36 s from synthesis to its views and GDS, and the top 67 s from its floorplan to
GDS. Timing is at the slow and fast corners together, on the extraction rules' nominal values,
with 5% OCV derates and the clock uncertainty. The top reads the partition through its abstract
and the timing views written from the routed partition, so its figures at the partition pins are
estimates.

Partition
---------

The first global route, with the north pins spread over the whole north edge, overflowed by
1,853 tracks at the north-west corner of the upper RAM. The RAMs block Metal1 to Metal4, so
every port over them had to run west along the 19 um band above the upper RAM::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 166% near (360.0, 1454.4) um.

We moved every north pin except the clock west of the RAMs, with the sample outputs first and the
coefficient, control and scan ports next to the RAMs. The overflow moved to the mouth of the gap
between the two RAMs, where all wires to the upper RAM's pins enter, and a column of rows at a
quarter density beside the RAMs' west edge took it to 123 tracks. A wider gap, a wider halo, a
wider column and a lower placement density each left it between 136 and 451 tracks, so none of
them was kept. With two taps the same floorplan overflows by 200 to 490 tracks there, all on
edges with free tracks, and detailed routing ends with no violation in 4 s.

The tree builder was given clusters of at most 8 sinks, a skew bound of 0.1 ns and a sink slew of
0.25 ns. Its skew over the registers is 87 ps and the RAMs are clocked 0.15 ns before the
registers at their outputs. Hold repair adds 0.1 ns of margin at the RAMs' pins.

Top
---

The top needed four changes before it routed clean:

- The supply rows in the channels between the partitions carried rails that no strap could
  reach, and pdngen stopped (PDN-0179). Those rows are gone, and TopMetal1 straps now repeat
  with the partitions so that a VDD and VSS pair runs up the middle of each channel. These pairs
  join the TopMetal2 straps over the partitions, the port band and the strip.
- The port band's top rail and the channel rows touched the partitions' obstructions, which
  left ten router violations (Metal1 spacing and shorts at the partition edges). The partitions
  now stand 1.26 um above the band.
- In shift, clk_scan reached the root muxes over 1.6 mm of wire driven by a repair buffer
  (0.97 ns slew), and the clk_ring tree was 1.2 ns shorter than the clk_dsp tree, so the ring
  ports missed hold by 0.12 ns. clk_scan now runs through a chain of buf_8 cells, the clk_ring
  root mux stands beside the clk_dsp root, and the clk_ring tree is delayed at its root by two
  delay cells to the clk_dsp insertion.
- The placer filled the port band with coefficient arbiter cells, whose wires climbed the channel
  between partitions 0 and 1 (61 nets of 1.2 mm). The band is now closed but for a window over
  each channel's ADC pins.

Each capture pair first stood on alternate sides, which put the first two pairs over
partition 1's north pins. With every pair over the east part of its partition, each partition's
pins face a free column of the strip.

Results
-------

===========  ==================================  ========  =====  ========  ========  ===  ==========
level        stage                               WNS (ns)  TNS    hold (ns) overflow  DRC  area (um2)
===========  ==================================  ========  =====  ========  ========  ===  ==========
iqc_channel  global route, pins over the RAMs    +0.364    0      +0.081    1,853
iqc_channel  global route, pins west of RAMs     +0.438    0      +0.060    123
iqc_channel  routed, 5 taps                      +0.385    0      +0.054              0    592,885
iqc_channel  routed, 2 taps                      +0.140    0      +0.073    491       0    392,203
mwanza_iqc   routed, 5 taps, first grid          +0.088    0      -0.116*             10
mwanza_iqc   routed, 5 taps, clk_scan chain      +0.109    0      +0.057    5,601     0
mwanza_iqc   global route, port band open        -0.369    -0.81  +0.073
mwanza_iqc   global route, port band closed      +0.133    0      +0.075    6,611
mwanza_iqc   routed, pairs to the east           +0.275    0      +0.054    2,614     0    306,320
===========  ==================================  ========  =====  ========  ========  ===  ==========

Hold marked * is the shift mode's. Area is the standard-cell area as placed, fill excluded: the
routed partition holds 27,896 cells and the top 19,170 of its own. The partition is 647.04 x 1217.16 um with
62.3% utilization as placed, and the die is 2702.88 x 1659.42 um (1.63:1). Both levels meet the
route check of ``make ci-flow``, and both routed netlists prove equal to the RTL.

Pictures of the routed levels, without their supply nets:

- ``iqc_channel_routed.png``
- ``mwanza_iqc_routed.png``

Not checked
-----------

Global routing still overflows at both levels against the adjusted layer capacities (0.65 on
Metal2, 0.5 on Metal3, 0.15 above), on edges that all have free tracks. The partition's views
are written from nominal extraction, where sign-off scales capacitance by 1.12 at the slow corner,
so the top's slack at the partition pins is an estimate. The top's trunk figures and flat timing
across the partition pins are left to the project's own checks.
