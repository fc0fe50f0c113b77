Release 1.1
===========

Release 1.1 is the second hand-off of Mwanza-IQC as a hard macro, and
replaces release 1.0 (344c04e). It is the layout that ``make`` builds from the
commit named in ``runs/release.rst``, with the RTL frozen at 074f104
(``IMAGE_TAPS`` of 2) and the outlines fixed with it.

Changes from 1.0
----------------

The RTL, the outlines, the pins of the block and its supply straps are
unchanged. The layout inside changed so that global routing ends without
overflow at both levels (``runs/route_overflow.rst``):

* in each partition the two RAMs stand 24 um from the east edge, with a
  routing channel free of cells beside them;
* at the top, the TopMetal1 straps stand at 56 um rather than 48 um, and the
  band over each capture RAM pair gave a row each to the bands under and
  between the RAMs;
* at both levels the vias from the rails to the TopMetal1 straps are four cuts
  wide, and the global router's layer capacities follow detailed routing's
  track use;
* every buffer on a port net is kept from repair, after repair had removed the
  partition's reset port buffer once.

The top's spare-cell ECO has now run as well (``runs/spares_decap.rst``).

Contents
--------

``make handoff`` builds the release under ``build/handoff``, one folder for
each level, with a manifest that gives every file's checksum and what it is:

* GDS, the routed database and DEF;
* the LEF abstract of the partition and of the block, whose supply pins are
  its TopMetal2 straps;
* Liberty models at the slow, typical and fast corners, each written in a
  session of its own, with the block's arcs on ``clk_dsp``, ``clk_ring`` and
  ``clk_scan``;
* the gate netlist, and a second one with the supply connections and the
  physical cells (fill, decap, diodes and spares) for LVS at the chip;
* SPEF at the maximum (slow), nominal (typical) and minimum (fast) extraction;
* the constraints of each mode, and for the block the same constraints as the
  timer resolved them at the slow corner;
* the trunk report and the views check's output.

How to place, connect and time the block is in :doc:`integration`.

Figures
-------

The figures come from ``signoff run --release`` at both levels on the release
layout, from the testbench's workload run, and from the project's own checks
(``runs/release.rst``, ``runs/trunk_report.txt``).

=============================  ==================  ==================
figure                         ``iqc_channel``     ``mwanza_iqc``
=============================  ==================  ==================
setup slack, slow (ns)         +0.376              +0.159
hold slack, fast (ns)          +0.054              +0.073
power at full load, typ (mW)   33.6                140.9
static drop (% of supply)      0.101               0.269
placed cells                   27,956              19,933
die (um)                       646.56 x 1217.16    2702.88 x 1659.42
=============================  ==================  ==================

The block takes one complex sample per cycle in every channel at 150 MHz, with
a latency of 20 cycles in every channel and a band change of 7 cycles. The
clock trunk's insertion is at most 2.49 ns in func and 3.45 ns in shift at the
slow corner, its skew 0.141 ns within a partition and 0.437 ns across the
block, and idle power is 1.4% of full load.

Known limits
------------

* The top is timed at sign-off through the partition's timing views. The flat
  timing check times the whole hierarchy, and the block's own Liberty models
  are written flat.
* Power and drop rest on a simulation without cell delays, so glitch power is
  left out. Sign-off's full load counts each scan flop's clock-pin energy twice
  and every partition at channel 0's activity, so it reads above the trunk
  report's 114.3 mW (``runs/trunk.rst``).
* The kit's SRAM models are used as given, and LVS treats the RAMs as black
  boxes.
* The block's Liberty models leave out the maximum-delay bound on the reset
  inputs, which the model writer drops, and their hold arcs are not compared
  with flat timing.
* Two surviving mutants are shown only by the project's own simulations
  (``tb/README.rst``).
