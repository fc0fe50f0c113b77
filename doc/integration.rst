Integration notes
=================

Mwanza-IQC reaches the chip as one hard macro, ``mwanza_iqc``. Four copies of
the channel partition stand in a row under a strip that holds the capture
RAMs, the calibration units and the register ring node. Each channel takes its
ADC samples on the south edge and sends corrected samples to the beamformer
across the north edge, and the other signals enter from the west. Ports and
registers are described in :doc:`interface`. The hand-off (``make handoff``)
holds the GDS, abstract, netlists and SDC, with Liberty and SPEF at three
corners. The figures below are release 1.3's and come from the runs listed
under `Sources`_. What release 2.0 changes for the chip is under
`Release 2.0`_, and what release 2.1 changes under `Release 2.1`_. A second
macro, ``mwanza_iqc_deep``, captures twice as many calibration samples, and
what the chip sees differently with it is under `Deep-capture top`_.

Outline and pins
----------------

The abstract is 2702.88 x 1659.42 um (4.485 mm2), with its origin at the
lower-left corner. The block was built and signed off in R0 (N), with the ADC
pins on the south edge where the ADC interface abuts, and should be placed
that way. Channel C's pins repeat channel 0's, shifted 672 um east for each
step of C.

======  ======  =====================================  =====  ==========================
edge    layer   pins                                   count  position (um)
======  ======  =====================================  =====  ==========================
south   Metal4  ``adcC_i``, ``adcC_q``                 96     x 285.60 to 400.80 (C = 0)
north   Metal4  ``bfC_i``, ``bfC_q``, ``bfC_valid``    116    x 29.76 to 56.16 (C = 0)
north   Metal4  ``clk_dsp``                            1      x 1351.68
west    Metal5  ring, tone, clocks, resets, test,      67     y 1296.54 to 1632.96
                scan
east            none                                   0      supply strap ends only
======  ======  =====================================  =====  ==========================

Signal pins are 0.20 x 0.72 um at the edge, and with VDD and VSS the DEF
lists 282 pins. The west pins run from ``clk_ring`` at the top to
``scan_out`` at the bottom, about 5.1 um apart.

Power
-----

The supply pins are the top's TopMetal2 straps. VDD and VSS each have 54
straps, 4 um wide, running east-west over the whole width at a 30 um pitch.
Each VSS strap has its VDD strap 2 um above it, so the pairs start at
y = 21.35 + 30k um (k = 0 to 53) and leave 20 um of free TopMetal2 between
them. Each strap is a pin over its whole length.

The chip grid must join each strap at both ends, on the west and the east
edge, because sign-off fed the block there and nowhere else. No chip grid can
cross the block, since TopMetal2 is the top layer.

==========  =====  =================  ==================================
level       limit  static drop        from
==========  =====  =================  ==================================
top         1.5%   0.275% (3.30 mV)   top sign-off, VDD (estimate)
partition   1.5%   0.081% (0.97 mV)   partition sign-off, VDD
block       3%     0.36%              the sum
==========  =====  =================  ==================================

The two levels' drops add up, since each partition is fed where the top's
straps cross its pins. Of the specification's 3% static drop, shared as 1.5%
in each level, the block as built takes 0.36%. A chip held to 3% from its pads
to the cells therefore has 2.64% (about 32 mV at 1.20 V) for its grid up to
the strap ends. Because the limits alone would let the block take all 3%, a
changed layout must be measured again. The top's figure is an estimate,
because its run sees each partition only through the partition's power figure
(see below) and not through its cells.

==================================  ========  ===============  =======================
figure                              value     corner           from
==================================  ========  ===============  =======================
full load, sign-off                 143.8 mW  typical, 1.20 V  top sign-off (estimate)
full load, open timer, channel 0    144.9 mW  typical, 1.20 V  trunk report
full load, open timer, own channel  135.4 mW  typical, 1.20 V  trunk report
full load, project count            96.9 mW   slow, 1.08 V     trunk report
idle, project count                 1.66 mW   typical, 1.20 V  trunk report
==================================  ========  ===============  =======================

Full load is all four channels enabled, from 129,017.4 to 145,018.2 ns of the
testbench's workload run (``+test=workload``, seed 1), simulated without cell
delays. Idle is all channels disabled with no calibration run, from 147,478.4
to 160,812.4 ns. Sign-off's top counts each partition at its own run's
34.3 mW, which carries channel 0's activity, so its figure is an estimate. The
trunk report runs the open timer on the same activity and adds it up in two
ways. With four copies of channel 0, as sign-off adds it, it reads 144.9 mW,
and the supply should be sized for that (about 121 mA). With each channel's
own activity it reads 135.4 mW, because channel 0 is the busiest of the four.
The project count is the trunk report's own, which takes the clock-pin
internal power of the kit's scan flops once where sign-off and the open timer
take it twice, and leaves out the RAMs (about 0.4 mW at full load). No figure was
taken at the fast corner.

Routing over the block
----------------------

The block routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for its
supply. The abstract obstructs Metal1 to TopMetal1 over the whole outline,
which leaves only the 20 um TopMetal2 gaps between strap pairs. We would keep
chip signals off the block, which was timed with nothing above its 32,605 um
of TopMetal1 wiring. A wire that must cross should run east-west in such a
gap, at most 5 um wide so that the kit's TM2.bR spacing never applies, and
the paths under it must then be timed again.

Clocks
------

=============  ========  ============================================  ==================
pin            period    source                                        slow model minimum
=============  ========  ============================================  ==================
``clk_dsp``    6.667 ns  the clock that launches the ADC samples       6.548 ns
``clk_ring``   40 ns     the ring, asynchronous to ``clk_dsp``         11.40 ns
``clk_scan``   40 ns     the tester, in shift only                     10.60 ns
=============  ========  ============================================  ==================

With ``test_mode`` low ``clk_scan`` reaches no register and should be held
low. In shift both root muxes select it, and it drives both trees.

The models give each clock pin's insertion delay as a minimum and maximum
clock-tree latency without derates, for a rising edge with a 0.1 ns
transition at the pin. At the slow corner it grows by about 0.04 ns for each
further 0.1 ns. Because the port budgets count from the mean arrival at the
port registers (sign-off's, with a ``sg13g2_buf_2`` on the port), the chip
clock tree should reach each clock pin that much ahead of the chip registers
at the block's ports.

==========  =======  ==================  ======================
clock       corner   model latency (ns)  mean at port registers
==========  =======  ==================  ======================
clk_dsp     slow     1.823 to 2.394      2.203 ns
clk_dsp     fast     0.778 to 0.975      0.914 ns
clk_ring    slow     2.226 to 2.235      2.303 ns
clk_ring    fast     0.942 to 0.947      0.991 ns
clk_scan    slow     2.786 to 4.210      3.196 ns
clk_scan    fast     1.167 to 1.768      1.345 ns
==========  =======  ==================  ======================

The trunk report times the trees flat from the clock port through each
partition's tree to each flop and RAM, with the 5% derates.

=======================  ==============  ==========  ==============
mode, corner             insertion (ns)  block skew  partition skew
=======================  ==============  ==========  ==============
func, slow               1.751 to 2.535  0.571 ns    0.168 ns
func, fast               0.727 to 1.010  0.197 ns    0.059 ns
shift, slow              2.642 to 3.520  0.571 ns    0.168 ns
shift, fast              1.090 to 1.411  0.197 ns    0.059 ns
shift, slow, ring tree   3.987 to 4.416
limit                    5.1 at most     0.8 ns      0.6 ns
=======================  ==============  ==========  ==============

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers in each domain and level, so the chip may release them
at any time and in either order. In shift each reset pin passes straight to
its domain and must be held high.

``clk_dsp`` may be slowed or stopped by the front end's divider at any time
(``doc/spec.rst``, clocks), with one condition: it must give at least one
rising edge while ``rst_ring_n`` is asserted. A ring reset with ``clk_dsp``
stopped throughout, followed by a request while a dropped coefficient access is
still open, gets the dropped access's answer.

==============  =======  ============================================================
reset           minimum  what it does alone
==============  =======  ============================================================
``rst_dsp_n``   160 ns   Clears every ``clk_dsp`` control register, so channels are
                         disabled, outputs are 0 with ``bfC_valid`` low and
                         calibration is idle. RAM contents stay. The ring node
                         answers NOT_READY until the ``clk_dsp`` side is out of
                         reset.
``rst_ring_n``  160 ns   Clears the ring side, so ``ring_out_valid`` is low and a
                         partly received frame is dropped. Registers keep their
                         values. A request that the ``clk_dsp`` side had taken
                         completes once, and its response is lost.
==============  =======  ============================================================

Timing
------

The specification sets the first four budgets, with a ``sg13g2_buf_2`` on
each input and 20 fF on each output, and the scan rows come from the block's
constraints. Each counts from the mean clock arrival at the port registers.
An input budget is how late the data may reach the pin, and an output budget
is what the chip keeps of the period. All minimums are 0 ns.

===============================================  ===========  ======  =====
ports                                            clock        budget  mode
===============================================  ===========  ======  =====
``adc*`` in                                      clk_dsp      2.4 ns  func
``bf*`` out                                      clk_dsp      3.3 ns  func
``tone_ack`` and ``tone_sync`` in, ``tone_req``  clk_dsp      3.0 ns  func
``ring_in*`` in, ``ring_out*`` out               clk_ring     16 ns   func
``scan_in``, ``scan_out`` (static in func)       their chain  1.0 ns  func
``adc*``, ``scan_in``, ``scan_out``              clk_scan     15 ns   shift
every other data port                            clk_scan     20 ns   shift
===============================================  ===========  ======  =====

The top's sign-off met every budget, with worst output slacks of 0.924 ns for
setup (``scan_out[15]``, slow) and 0.088 ns for hold (``ring_out[3]``, fast).

The models are written from the flat routed block and carry the func arcs
with the scan ports' shift arcs on ``clk_scan``. The views check compares the
slow model with flat timing at 21 ports and passes on this layout, within
0.006 ns. Timing ``adc0_i[0]``, ``tone_ack`` and ``bf0_i[0]`` on both, with
and without derates, shows what the models hold. We did this on release 1.2's
views and have not repeated it for release 1.3, whose models come from the
same model writer:

* Setup and hold constraints at the inputs include the SDC's 5% derates.
* Clock-to-output arcs and clock-tree latencies carry no derate, and the chip
  timer derates them as it does any cell.
* There is no clock uncertainty and no driving cell. The chip adds them (the
  block used 0.2 ns for setup and 0.05 ns for hold on ``clk_dsp`` and
  ``clk_scan``, and 1.0 ns on ``clk_ring``).
* Reset pins have a setup arc only. ``test_mode`` and ``scan_en`` have no arcs
  and should be held by case analysis in each mode.

=======  ==========================  ==========  ====================================
model    cells and RAMs              extraction  use
=======  ==========================  ==========  ====================================
slow     1.08 V, 125 C               maximum RC  setup, hold, transition, capacitance
typ      1.20 V, 25 C                nominal RC  power and static drop
fast     1.32 V, -40 C (RAMs -55 C)  minimum RC  hold
=======  ==========================  ==========  ====================================

Antennas
--------

Every net into a partition has a diode beside the partition's pin, and the
top's own nets were repaired in layout (1,103 ``sg13g2_antennanp`` cells in
the routed top). Sign-off finds no net over an antenna rule at either level,
and the project's stricter check of the top's GDS lists no failing gate. The
block's ports have no diodes. In the routed DEF each input port's net
holds a single gate, mostly an input buffer or a hold delay cell, which for
most ports stands 21 to 36 um from the pin (to the cell's centre, along x and
y). The longer ones are ``clk_dsp`` (145 um, to the root clock mux) and
``scan_in[8]`` to ``scan_in[15]`` (237 to 311 um).

A chip wire on an input pin therefore charges that gate with no diode on the
block's side. The abstract gives each input's gate area (0.109 to 1.934 um2)
and the metal the block already hangs on it (up to 54 um2 on ``scan_in[15]``),
which lets the chip's antenna check count both. A long chip wire to an input
pin needs a diode (``sg13g2_antennanp``) beside the pin or a buffer near it.
Outputs are driven by buffers whose drains are on the net.

Test
----

Full scan runs through 20 chains, ``scan_in[j]`` to ``scan_out[j]``. Shift
needs ``test_mode``, ``scan_en`` and both resets high, and ``clk_scan`` at 40
ns or slower. All clock gates are then open and the RAMs' ``A_MEN`` is held
low, so the RAM contents survive a scan test. In func both test inputs must be
tied low.

==========  ==================================  =====  ============
chains      runs through                        flops  clock tree
==========  ==================================  =====  ============
0 to 15     partition C for chains 4C to 4C+3   574    ``clk_dsp``
16 to 18    the top                             758    ``clk_dsp``
19          the top                             60     ``clk_ring``
==========  ==================================  =====  ============

Loading the chains takes 758 cycles, 30.3 us at 40 ns. The scan check sees
random bits come out of each chain exactly its length later. In shift the
arrivals across the two trees spread over 1.43 ns at the slow corner, and
since no chain crosses between the trees, the constraints cut those hold
checks. Capture (``test_mode`` high, ``scan_en`` low) is not a timed mode, and
the ring crossing's paths between the trees are live in it, so patterns should
mask those registers in capture.

Release 3.1
-----------

Release 3.1 builds the partition and both tops again from release 3.0's netlists, and every level
now extracts with the kit's cut resistances, where release 3.0's partition and base top had a
tenth of them. The function, the pins and their order, the outlines, the supply straps, the
abstracts' pins and shapes and every port's cycles are release 3.0's, and the hand-off's manifest
fails if a pin or shape of an abstract differs. The GDS, the databases, the netlists, the
parasitics and the timing models are new, so the chip's clock tree should be balanced again
against release 3.1's models, and the scan inputs' hold after ``clk_scan`` taken from its fast
model. The routing inside is new as well, so the pins' antenna figures change and the chip's
antenna check should read release 3.1's abstracts.

===================================  ============  ============  ============  ============
figure                               partition,    partition,    block,        block,
                                     150 MHz       165 MHz       150 MHz       165 MHz
===================================  ============  ============  ============  ============
power at full load (mW)              33.0          36.4          139.2         153.2
setup slack, slow corner (ns)        +0.719        +0.127        +0.820        +0.213
hold slack, fast corner (ns)         +0.084        +0.084        +0.074        +0.074
static drop (%)                      0.086         0.095         0.264         0.291
===================================  ============  ============  ============  ============

The block's hold slack in shift is +0.100 ns in its sign-off, and +0.099 ns in flat timing. Flat
timing of the base top gives +0.665 ns of setup at 6.667 ns and +0.058 ns at 6.06 ns, and every
partition pin is reached at least 0.082 ns before its half period. The trunk report
(``runs/trunk_report.txt``) gives a largest insertion of 3.910 ns (``clk_scan`` in shift at the
slow corner) and 2.935 ns for ``clk_dsp`` in func, 0.261 ns of skew in each partition and
0.621 ns across the block, and an idle ratio of 2.1% at the typical corner at both grades. The
block's slow model gives ``clk_dsp`` a minimum period of 6.002 ns, within the 6.06 ns of the
faster grade, and so does the deep top's.

The deep top's own figures at both grades are in the README. Its block mean, held within 0.05 ns
of 2.370 ns, reads 2.410 ns in the trunk report.

Deep-capture top
----------------

Release 3.0 adds a second hard macro, ``mwanza_iqc_deep``, whose capture RAMs
hold 512 samples per channel and kind, for arrays whose calibration tone
reaches the ADCs weaker. A chip takes one of the two tops. Both are built from
the same sources on the same partition, and the hand-off holds the deep top's
GDS, abstract, timing models, netlists, parasitics and SDCs beside the base's,
under the cell name ``mwanza_iqc_deep``. Its ports, their order and budgets,
the clocks, the resets, the test sequence, the 20 scan chains, the latency of
20 cycles and the band change of 7 cycles are the base's. The lengths of the
top's own chains come from the deep top's netlist.

The deep top is 143.64 um taller, because its taller RAM pairs make the strip
38 rows higher. Everything below the strip keeps its place, so a chip can take
either top on the same bus positions.

==========================  ===============================  ===============================
item                        ``mwanza_iqc``                   ``mwanza_iqc_deep``
==========================  ===============================  ===============================
outline                     2702.88 x 1659.42 um             2702.88 x 1803.06 um
area                        4.485 mm2, 1.63:1                4.873 mm2, 1.50:1
partitions                  in a row on the port band        the base's places
ADC pins (south)            x 285.60 to 400.80 (C = 0)       the base's places
beamformer pins (north)     x 29.76 to 56.16 (C = 0)         the base's x, 143.64 um higher
``clk_dsp`` pin (north)     x 1351.68                        the base's x, 143.64 um higher
west pins                   y 1296.54 to 1632.96             the base's places
==========================  ===============================  ===============================

The TopMetal2 supply straps keep their width, pitch and start, and the taller
outline carries more pairs at its north end, which the deep top's abstract
lists. The chip grid joins each at both ends, as for the base. The antenna
figures of the pins are the deep top's own, so the chip's antenna check reads
``mwanza_iqc_deep.lef``.

The register map gains CAP_ADDR_HI at 0x00E2, whose bit 0 is bit 8 of the
capture word address (:doc:`interface`). Software reads capture words 256 to
511 through it. The base top answers 0x00E2 with ERROR, so a read of that
address also tells software which top it talks to. A calibration run on the
deep top holds ``tone_req`` high until edge T + 532 + D after the
``tone_sync`` cycle T, 256 cycles longer than the base, so the front end must
keep the tone on for that long. The run itself is longer, and the
specification gives its edges.

The deep top's strip is balanced against the partitions' mean clock arrival,
and the block's mean arrival of ``clk_dsp`` from its clock pin at the slow
corner in func is held within 0.05 ns of 2.370 ns (the trunk report reads
2.410 ns on the routed layout of ``runs/kit_cuts.rst``). The deep top's
timing models carry that clock latency, so the chip balances its tree against
the deep top's own models and not the base's figures under `Clocks`_. Its
timing, power and static drop are its own sign-off figures at both grades,
and the figures under `Power`_ and `Timing`_ are the base's. At full load the
calibration is off, so the larger RAMs add no power there.

Both tops share release 2.2's rule that ``clk_dsp`` must give at least one
rising edge while ``rst_ring_n`` is asserted (see `Resets`_).

Release 2.2
-----------

Release 2.2 changes the testbench, the flow's code and the documents, and no layout. Every routed
DEF and netlist is release 2.1's byte for byte, and so are the abstracts and timing models, so the
chip keeps what it built around release 2.1. The hand-off's manifest compares every file with
release 2.1's.

Two points about the clock, both true of release 2.1 as well, are stated here for the chip.

The strip's tree balances the top's registers against the partitions' latest clock tree path, not
their mean. When release 2.1 delayed twelve RAM output registers in each partition by about 0.1 ns,
the whole block's clock latency moved by 0.15 to 0.26 ns (channel 0's mean from the block's clock
port went from 2.233 to 2.397 ns at the slow corner in func), and with it the origin of every port
budget, while each partition's own mean stayed within 0.05 ns. This is open. The next layout
change will balance the strip against the partitions' mean, which the partition's views stage
already writes, and hold the block's mean in a stated window, so that a change inside a partition
no longer moves the chip's clock balance.

The chip gets its origin from the block's models. Their arcs count from the edge at the block's
clock pin, with the block's own clock tree inside them, so a chip that loads the abstract and the
Liberty models needs no origin of the block's. The block's SDCs count every port from a register's
clock pin instead (``-reference_pin``), chosen near the mean clock arrival of every register of the
flat block, partitions included. That origin serves a chip that times the block's flat netlist,
and it lies earlier than the top's own registers' mean, which is what the top's sign-off counts
from. This is why flat timing reads +0.007 ns of shift hold at ``scan_in[16]`` at the fast corner,
and the top's sign-off +0.089 ns, on the same layout. The hold that the chip must give each scan
input, after the rising edge of ``clk_scan`` at the block's pin, is the fast model's hold
constraint. With 0.1 ns transitions at both pins (the worse of a rising and a falling input) it is:

================================================  ===================================
scan inputs                                       hold after ``clk_scan`` (ns), fast
================================================  ===================================
``scan_in[0]`` to ``scan_in[3]`` (partition 0)    1.054, 1.042, 0.978, 1.062
``scan_in[4]`` to ``scan_in[7]`` (partition 1)    0.917, 0.900, 0.893, 0.926
``scan_in[8]`` to ``scan_in[11]`` (partition 2)   0.875, 0.861, 0.881, 0.810
``scan_in[12]`` to ``scan_in[15]`` (partition 3)  0.857, 0.762, 0.754, 0.846
``scan_in[16]`` to ``scan_in[18]`` (the strip)    1.238, 1.144, 1.021
``scan_in[19]`` (the ``clk_ring`` chain)          0.330
================================================  ===================================

The chip adds its own hold uncertainty (the block used 0.05 ns) and the transitions that it
actually drives, and it holds the scan inputs against ``clk_scan`` only in shift, since in func
they are static.

Release 2.1
-----------

Release 2.1 gives back at 150 MHz the power that release 2.0 spent on the 165 MHz grade, and is a
drop-in for release 2.0. The function, the pins and their order, the outlines, the supply straps,
the abstracts' shapes and every port's cycles are release 2.0's, and the hand-off's manifest fails
if a pin or shape of either abstract differs. One layout per level signs off at both grades, as in
release 2.0, and a chip picks its grade by the period that it gives ``clk_dsp``.

What changes for the chip is inside the clock trees and what follows from them. The partition's
tree is built from small leaf drivers (``runs/power_2_1.rst``), which cut the block's full-load
power by 14.4 mW at 150 MHz. The clock latencies change: each partition keeps its mean arrival
within 0.05 ns of release 2.0's, but the strip's registers follow the partitions' latest
registers and arrive later, and the ``clk_ring`` tree is now balanced for shift, where
``clk_scan`` drives both trees. The timing models, the netlists, the parasitics, the GDS and the
databases are therefore new, and the chip's clock tree should be balanced again against release
2.1's models. The SDCs, the port budgets under `Timing`_ and the grid connections stay.

===================================  ============  ============  ============  ============
figure                               partition,    partition,    block,        block,
                                     150 MHz       165 MHz       150 MHz       165 MHz
===================================  ============  ============  ============  ============
power at full load (mW)              32.9          36.2          139.2         153.1
power at full load, release 2.0      36.5          40.2          153.6         169.1
setup slack, slow corner (ns)        +0.469        +0.097        +0.721        +0.114
hold slack, fast corner (ns)         +0.073        +0.073        +0.071        +0.071
static drop (%)                      0.079         0.087         0.264         0.291
===================================  ============  ============  ============  ============

The goals were 34.3 and 143.8 mW at 150 MHz and 37.8 and 158.4 mW at 165 MHz. Power is sign-off's,
at the typical corner over the workload's full-load window, and the block counts four partitions at
channel 0's activity. Release 2.1's trunk report gave a largest insertion of
3.993 ns (``clk_scan`` in shift at the slow corner, against 4.702 ns in release 2.0, whose
``clk_ring`` tree carried delay cells), 0.283 ns of skew in each partition and 0.618 ns across the
block, and an idle ratio of 2.0% at the typical corner at both grades.

``make handoff`` builds release 2.1's views as it built release 2.0's (`Release 2.0 hand-off`_),
and its manifest compares every file with release 2.0's hand-off, built from commit 50d6dea. Every
view differs in content, since the layouts are new, and the manifest checks that both abstracts
keep release 2.0's pins, directions, shapes, outline and obstructions and every timing model its
pins. The block's slow model gives ``clk_dsp`` a minimum period of 5.987 ns, within the 6.06 ns of
the faster grade.

Release 2.0
-----------

Release 2.0 adds a 165 MHz grade. The same block runs ``clk_dsp`` at 6.667 ns
(150 MHz) or at 6.06 ns (165 MHz), and the chip picks its grade by the period
it gives ``clk_dsp``. Both levels were built again from new RTL, whose changes
keep every port's cycles (``runs/grade_rtl.rst``), with one layout per level
laid out at 6.06 ns (``runs/flow_165.rst``). Its views and how they are built
are described under `Release 2.0 hand-off`_.

The chip keeps what it built around release 1.3. In both abstracts the pins,
their order, positions and shapes, the outline of 2702.88 x 1659.42 um, the
supply straps and the obstructions are release 1.3's, and the hand-off's
manifest fails if any of them is not. The floorplan, the grid connections at
the strap ends and the routing over the block therefore stay as they are.
Every port keeps release 1.3's cycles. The latency is 20 cycles in every
channel, a band change takes 7 cycles, and the calibration tone falls on the
edge that the specification gives, which the locked bench checks at both
periods. The resets, the test sequence and the port budgets under `Timing`_
are unchanged.

At both levels the GDS, the databases, the DEFs, the netlists, the parasitics
and the timing models are new. Since the routing inside is new, the chip's
antenna check should read release 2.0's ``mwanza_iqc.lef``. The strip holds
more registers than in release 1.3, so the lengths of the top's scan chains
under `Test`_ no longer hold, and a test program should take them from release
2.0's netlist. The clock tree inside is new as well, with the capture RAMs'
clocks built about 0.4 ns ahead of their output registers, so the latencies
and mean arrivals under `Clocks`_ are release 1.3's and the chip's clock tree
should be balanced again against release 2.0's models.

A chip at 165 MHz reads the functional SDCs with ``CLK_DSP_PERIOD=6.06``, or
takes ``func_165_resolved.sdc``, and one set of timing models serves both
grades. A chip at 150 MHz reads them as before, without the variable. Sign-off
times the one layout at each grade and counts its power and static drop there,
with ``signoff/mwanza_iqc.toml`` and ``signoff/iqc_channel.toml`` at 150 MHz
and their ``_165`` copies at 165 MHz. Full-load power grows with the clock, so
the supply and the grid up to the strap ends should be sized for the 165 MHz
figures, and each of the top's runs counts every partition at the partition's
own power at the same clock.

Sign-off gives these figures for release 2.0 (``runs/release_2_0.rst``). Power
is at the typical corner over the workload's full-load window, and the top's
figure counts four partitions at channel 0's activity.

=============================  ============  ============  ============  ============
figure                         partition,    partition,    block,        block,
                               150 MHz       165 MHz       150 MHz       165 MHz
=============================  ============  ============  ============  ============
setup slack, slow corner (ns)  +0.673        +0.066        +0.844        +0.237
hold slack, fast corner (ns)   +0.044        +0.044        +0.073        +0.073
power at full load (mW)        36.5          40.2          153.6         169.1
static drop (%)                0.090         0.099         0.293         0.323
=============================  ============  ============  ============  ============

At 165 MHz the block draws 169.1 mW, 140 mA at 1.2 V. The trunk report reads the
standard cells' full load at 126.6 mW (150 MHz) and 139.3 mW (165 MHz) at the
typical corner, and the idle block 2.0% of it at either grade. The clock's
largest insertion is 4.702 ns (the ``clk_ring`` tree in shift at the slow
corner) and 2.725 ns for ``clk_dsp`` in func, with 0.553 ns of skew across the
block, most of it the capture RAMs' early clocks.

Release 2.0 hand-off
--------------------

Release 2.0 is the 165 MHz grade of the block. Each level has one layout,
built with ``clk_dsp`` at 6.06 ns, and sign-off times it at 6.667 ns
(150 MHz) and at 6.06 ns (165 MHz). What it changes for the chip is under
`Release 2.0`_, with its sign-off figures.

``make flow views`` builds both levels, and ``make handoff`` then collects the
hand-off in ``build/handoff``, with a folder for each level. Each folder holds
the GDS, the routed database and DEF, the abstract (``LEVEL.lef``), timing
models at the slow, typical and fast corners (``LEVEL_slow.lib``,
``LEVEL_typ.lib``, ``LEVEL_fast.lib``), the gate netlist, the netlist for LVS
(``LEVEL_physical.v``), the parasitics of each corner and the SDC of both
modes. The top's GDS has the partition's merged in. The top's folder also
holds the resolved SDCs, the trunk report and the output of the views check.
``make handoff`` stops unless the layout and its models were built at 6.06 ns,
which is the flow's default.

===========================  ===================  ====================================
file                         ``clk_dsp`` period   use
===========================  ===================  ====================================
``func.sdc``                 6.667 ns, or         either grade, as committed
                             ``CLK_DSP_PERIOD``
``func_resolved.sdc``        6.667 ns             the 150 MHz grade, top only
``func_165_resolved.sdc``    6.06 ns              the 165 MHz grade, top only
``shift.sdc``                none                 scan shift, ``clk_scan`` at 40 ns
``shift_resolved.sdc``       none                 scan shift, top only
===========================  ===================  ====================================

Both levels' SDCs are release 1.3's files. The functional ones set ``clk_dsp``
to 6.667 ns unless the environment sets ``CLK_DSP_PERIOD``, so a chip timed at
165 MHz sets ``CLK_DSP_PERIOD=6.06`` where it reads them, as sign-off's 165 MHz
runs do. The resolved copies are the top's constraints as the timer read them
on this layout at the slow corner, with the port delays as numbers and without
the driving cell. The two functional copies differ only in the ``clk_dsp``
period and in the maximum delays set from it. These are one period from
``rst_dsp_n`` to the registers and half a period to the partitions' reset
pins, and one period on the crossings between ``clk_dsp`` and ``clk_ring``.

Every timing model was written at 6.06 ns, and one set serves both grades. A
model holds arcs and no period, so the chip gives ``clk_dsp`` its own. The
block's slow functional model written again at 6.667 ns is the same file byte
for byte, and ``make handoff`` checks that on every build. Its
``minimum_period`` for ``clk_dsp`` is the period less the worst slack between
``clk_dsp`` registers, with port paths left out, and so the same at either
grade. The views check times the slow model and the flat block at 6.06 ns,
and it fails if that minimum exceeds 6.06 ns. For the figure and the path
behind it, see ``runs/``. The flow writes the path to
``build/mwanza_iqc/views/mwanza_iqc_min_period.txt``.
The slow model is for setup at either grade, the fast one for hold, and the
typical one for power, as under `Timing`_.

The manifest (``MANIFEST.txt``, with ``SHA256SUMS``) lists every file with its
size, sha256 and contents, and compares each with release 1.3's hand-off. That
one is built from release 1.3's commit (5b0a0e0) in ``build/release-1.3``,
unless ``HANDOFF_REFERENCE`` names a copy already built.
``func_165_resolved.sdc`` is the only file that release 1.3 does not have. For
each abstract the manifest states whether its pins, their directions and
shapes, its outline and its obstructions are release 1.3's, and for each timing
model whether its pins are. It fails if any of them is not, since release 2.0
must drop into release 1.3's place.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's function. The symmetric output
clamp, which release 1.2 added as a metal-only ECO, is now in the RTL, and both
levels were synthesized, placed and routed again with the same 150 MHz
settings. The chip keeps its floorplan, its grid connections and its routing
over the block. The pins, their positions and shapes, the outline, the supply
straps and the obstructions are release 1.2's in both abstracts
(``mwanza_iqc.lef``, ``iqc_channel.lef``). Only the antenna figures of the
LEFs differ, on 217 of the partition's 244 pins and on 113 of the block's 282
pins, because the routing inside changed. The chip's antenna check must
therefore read the new ``mwanza_iqc.lef``.

Every other view is new at both levels: the GDS, the databases, the DEFs, the
netlists, the SPEF and the Liberty models. The functional SDCs differ from
release 1.2's only by a few lines that let a trial layout take another
``clk_dsp`` period from the environment (``CLK_DSP_PERIOD``). The chip flow
must not set that variable, so that the block's constraints keep 6.667 ns. The
shift SDCs are unchanged.

The timing that the chip sees moves with the new layout:

* The slow model gives ``clk_dsp`` a minimum period of 6.548 ns (6.580 ns in
  release 1.2). Like release 1.2's, it follows the flow's own final timing of
  the top, which has +0.119 ns of setup slack at 150 MHz.
* The top's setup slack in sign-off is +0.067 ns, against +0.159 ns in release
  1.2, on the LMS path from ``u_lms.product_step`` to
  ``u_lms.operand_desired_held``. Sign-off's own extraction is thus about
  0.05 ns tighter than the model, and the chip should not read the model's
  minimum period as room to run ``clk_dsp`` faster.
* The clock latencies and mean arrivals in `Clocks`_ moved by up to 0.12 ns.
  The largest move is ``clk_ring`` at the slow corner, which now arrives about
  0.1 ns later, so the chip's clock tree should be balanced again.

Two changes in the layout flow do not touch the pins. Spare-cell clusters now
stand beside the register groups that an ECO is likely to touch (the output
registers, coefficient control, the gate controller and the ring port), and
global routing keeps one via position clear on each spare output, so that all
spares stay reachable (``make check-spares``). The partition's outline is
now fixed at 646.56 x 1217.16 um instead of following the synthesized area,
and it is the same as release 1.2's.

``make handoff`` collects release 1.3 in ``build/handoff``. Its manifest
compares every file with release 1.2's hand-off, which the Makefile builds from
release 1.2's commit (8c752ac) unless an existing one is named.

Release 1.2
-----------

Release 1.2 kept both output components of every channel within -8191 to
+8191, so that the beamformer can negate either one, where release 1.1 could
also give -8192 on ``bfC_i`` and ``bfC_q``. The change was a metal-only ECO
on 27 of the partition's spare cells. The pins, the outline, the supply
straps, the obstructions and both abstracts were release 1.1's byte for byte,
and so were the top's own database, DEF, netlist and SPEF. The partition's
GDS, netlists, SPEF and Liberty differed, and with them the block's GDS and
Liberty, whose arcs into the partitions moved by a few picoseconds.

Sources
-------

==================  ================================================================
name                file or run of this layout
==================  ================================================================
routed top          ``build/mwanza_iqc/final.def`` and its ``logs/2_1_floorplan.log``
routed partition    ``build/iqc_channel/final.def``
hand-off            ``make handoff`` in ``build/handoff``, with ``MANIFEST.txt``
                    against release 1.2's hand-off in ``build/handoff-1.2``
abstract, models    ``mwanza_iqc.lef``, ``mwanza_iqc_{slow,typ,fast}.lib`` in the
                    hand-off
views check         ``mwanza_iqc/views_check.txt`` in the hand-off, ``views: PASS``
top sign-off        ``signoff run --record`` on the top, SIGNOFF PASS, in
                    ``build/so13/mwanza_iqc_rec`` (figures in ``runs/signoff.csv``)
partition sign-off  ``signoff run --record`` on the partition, SIGNOFF PASS, in
                    ``build/so13/iqc_channel_rec`` (figures in ``runs/signoff.csv``)
trunk report        ``mwanza_iqc/trunk_report.txt`` in the hand-off, ``trunk: PASS``
scan check          ``make checks-scan``, ``scan shift: PASS``
antenna check       ``make checks-antenna`` on the top's GDS, no line in
                    ``mwanza_iqc_faults.txt``
derate comparison   the slow model and the flat routed block of release 1.2 timed in
                    OpenROAD at ``adc0_i[0]``, ``tone_ack`` and ``bf0_i[0]``
==================  ================================================================
