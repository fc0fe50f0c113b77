Global-route overflow
=====================

The signed-off layout of 1b42c8e went into detailed routing on global routes that did not fit:
380 tracks over the adjusted capacity in the partition and 3,020 at the top. Detailed routing
cleared both without a violation, but a global route that overflows predicts neither the detours
nor the routed timing. A first pass took both levels to 5 and 66 tracks (release 1.0). A second
pass, at 91e0aaa, takes both to zero, in the first route of the placed netlist and in the final
route whose guides detailed routing follows (`Second pass: no overflow`_). The route check in CI
fails on any overflow of the final route, and ``signoff/pending`` lists none.

Where the overflow sat
----------------------

The maps show each level's global route with its cells (grey), RAMs and partitions (blue) and the
gcells over capacity (orange for one or two tracks, red above), drawn from the congestion report
of the full route by ``flow/congestion_map.py``:

- ``congestion_channel_before.png``, ``congestion_channel_after.png``
- ``congestion_top_before.png``, ``congestion_top_after.png`` (the strip and the channel under it)

In the partition, 330 of the 363 tracks in the report lay at the west end of the gap between the
two coefficient RAMs. Every wire to the upper RAM's pins enters the gap there, and the gap's first
rows also hold that RAM's pin registers and its 110 tie cells. At the top, 2,339 of 2,918 lay
along and at the west ends of the capture RAM pairs, most of them at the pair over partition 1,
whose west column holds the register file, the ring interface and the capture control. The
channel between the partitions and the strip took 244 more.

One cause was common to both levels. Metal3 carried 1,924 of the top's tracks, yet the global
router held it to half its tracks (adjustment 0.5) while detailed routing filled it to 90% and
more in the same gcells without a violation (``flow/track_use.py`` on the routed DEF of
1b42c8e)::

    mwanza_iqc final.def: window 800 1230 1600 1660 um, gcell 7.2 um
    layer       tracks   mean    p90    p99    max
    Metal2        15.0  13.6%  38.6%  56.9%  73.3%
    Metal3        17.1  31.8%  74.9%  90.1% 101.7%
    Metal4        15.0  22.2%  64.4%  92.8% 110.4%
    Metal5        17.1  37.9%  69.7%  87.5%  99.2%
    TopMetal1      3.2  14.9%  31.7%  63.3%  73.4%

A maximum over 100% counts wires that end inside a gcell in both neighbours. TopMetal1's 73% is of
all its tracks, and straps take about a quarter of them, so detailed routing filled nearly every
track left between the straps.

Fixes
-----

- Layer adjustments follow the table: 0.1 on Metal3 to TopMetal1, where detailed routing filled 90
  to 100% of the free tracks, and 0.4 on Metal2, which also carries pin access and never went
  above 75 to 85%. They were 0.65, 0.5 and 0.15 above.
- The partition's RAM gap grew from 56.7 to 75.6 um, taken from the logic area under the lower
  RAM, and its first 100 um from the west are kept at 40% density.
- At the top, the band over each RAM pair, which no pin faces, went down to 13.5 um, and the bands
  that the pins face went up to 45.4 and 47.5 um. The channel between the partitions and the strip
  grew from 25.4 to 40.3 um, taken from the strip, which its cells need only 327.7 um of.

Each change was judged at global route. Some other tries made things worse and were dropped: part
density in the mouths of every pair's gap at the top (390 tracks), the same over the whole
partition gap (1,957), a lower placement density in the strip, a region holding the LMS beside the
correlator (10,344), a wider RAM halo, and TopMetal1 straps at a 100 um pitch (43 tracks, but at a
cost to the supply grid that the gain did not justify). The top's result moves by tens of tracks
with any change of placement, so only changes with a cause behind them were kept.

Before and after
----------------

=============================  ==============  ==============  ==============  ==============
figure                         partition       partition       top             top
                               1b42c8e         this run        1b42c8e         this run
=============================  ==============  ==============  ==============  ==============
overflow, tracks               380             5               3,020           66
  Metal2 / Metal3              34 / 238        1 / 0           340 / 1,924     0 / 3
  Metal4 / Metal5              13 / 95         4 / 0           160 / 398       0 / 9
  TopMetal1                    (not used)      (not used)      198             54
edges short of own tracks      0               0               0               0
WNS at global route (ns)       +0.408          +0.462          +0.139          +0.005
WNS routed, slow (ns)          +0.344          +0.196          +0.091          +0.092
wire length, global (um)       1,676,726       1,665,205       2,346,065       2,366,536
global route, wall (s)         0.8             0.5             8.4             2.0
detailed route, wall (s)       3.8             3.5             34.1            14.3
router violations              0               0               0               0
=============================  ==============  ==============  ==============  ==============

The routed slacks are the flow's own, from ``reports/6_final_func.summary``. The partition's came
down with the new layer capacities and the gap's part density (+0.216 ns in the run that first had
them, before spares and decap cells), and sign-off reads +0.166 ns on this layout
(``runs/signoff_channel.rst``).

What the first pass left
------------------------

The partition kept 5 tracks at the south-west corner of the lower RAM, where the rows beside the
RAMs meet its pin edge. The top kept 66, of which 54 were on TopMetal1 over the RAM pair of
partition 1 (the only vertical layer over a RAM) and the rest at the same pair's west end. None of
these gcell edges was short of the layer's own tracks, and detailed routing finished both levels
without a violation.

Second pass: no overflow
------------------------

Diagnosis
~~~~~~~~~

The router's log (excerpts in ``tools/logs/route_overflow.txt``) and the gcells of each overflow,
read against the power grid and the macros, gave five causes.

1. **TopMetal1's adjustment rounded tracks away.** A gcell of 7.2 um holds two or three TopMetal1
   tracks between the straps. A share of 0.1, rounded down, left one or two, so the global router
   saw half the layer, while detailed routing had filled every free track between the straps. The
   54 TopMetal1 tracks over partition 1's RAM pair were all on edges of capacity 1 and use 2.
2. **The vias from the rails to the TopMetal1 straps were as wide as the strap.** A stack of ten
   cuts at every rail took eight of the fifteen Metal2 and Metal4 tracks along each strap (edges of
   capacity 8 where 13 stood elsewhere), and cut the horizontal layers at every rail.
3. **At the top a strap pair stood on the west end of every RAM pair.** At a 48 um pitch, which
   repeats with the partitions, a pair ran from 912.4 to 922.4 um at partition 1's pair, whose RAMs
   start at 922.08 um: its vias sat in the first gcell of the gap and of the band under the lower
   RAM, where every wire into those bands enters. The remaining horizontal overflow of the first
   pass lay there.
4. **The partition's RAMs stood against the east edge.** Wires between the rows in the gap and the
   logic under the lower RAM (the coefficient read path: 105 nets) can pass the lower RAM only at
   its ends. The east end had only the die's 3.84 um margin, about 11 tracks, and the router sent 12
   or 13 wires there and left the last one over at the RAM's south-east corner. A 9.6 um channel
   drew 44 wires against 36 tracks, and 24 um took them all.
5. **Rounded adjustments on Metal3 to Metal5, and the band over each RAM pair.** A share of 0.1 of
   15 or 17 tracks leaves 13 or 15 (87 to 88%). Detailed routing filled 91 to 96% of Metal3 and
   Metal4 in the busiest 1% of gcells and up to 100% without a violation, and 99% of Metal5 in the
   band under the RAM pairs (``flow/track_use.py`` on the routed top, before the last change)::

       window (um)              layer    mean    p90    p99    max
       channel under the strip  Metal3  28.7%  72.4%  93.3%  99.2%
                                Metal5  33.5%  78.2%  93.9%  99.2%
       bands under the pairs    Metal3  64.2%  86.7%  94.7%  99.9%
                                Metal5  67.4%  92.2%  99.2% 105.0%
       gaps between the RAMs    Metal3  52.1%  80.0%  90.2%  99.2%
                                Metal5  48.8%  74.6%  87.6%  98.0%
       bands over the pairs     Metal3  11.1%  40.8%  64.2%  73.1%
                                Metal5  11.3%  40.8%  66.6%  76.9%

   A maximum over 100% counts wires that end inside a gcell in both neighbours. The band over the
   pairs, which no pin faces, was nearly empty.

The router also ends its rounds once every edge left over the adjusted capacity still has free
tracks of its own. The last one or two tracks therefore stayed wherever the adjusted capacity of a
busy edge was one short, and moved from place to place with any change of placement.

Two steps of the flow hid part of the figure. Repair and the diodes were routed only
incrementally, and the overflow that they left was never totalled: after repair the top's
incremental route reported 111 tracks and rerouted them, and at release 1.0 the guides that
detailed routing followed carried 71 tracks at the top and 4 in the partition, not the 66 and 5
of the first route. The first route also took closer tracks on the upper layers as a last resort
when it found the die full, which changed its capacity from one run to the next (3.6% at the top
in one trial).

Fixes
~~~~~

- TopMetal1 keeps no tracks back (cause 1).
- The rail-to-strap vias are four cuts wide at both levels: 1.6 mA at 0.4 mA a cut, more than the
  0.88 mA that a 0.44 um Metal1 rail may carry from both sides (cause 2).
- The top's TopMetal1 straps stand at 56 um, which still divides the partitions' repeat of 672 um
  and keeps a pair up the middle of each channel between the partitions; the nearest pair now
  stands 9 um clear of each RAM pair's halo (cause 3).
- The partition's RAMs stand 24 um from the east edge, and the channel beside them holds no cells
  (cause 4).
- Metal3 and Metal4 keep 0.05 back, Metal5 at the top nothing, and Metal2 0.2, which its busiest
  1% of gcells never reached (cause 5). The band over each capture RAM pair goes from 13.5 to 6.0 um,
  the halo and no row, and gives a row each to the bands under and between the RAMs (now 49.1 and
  51.3 um); the strip and the outline are unchanged.
- The guides now come from a full route of the final netlist after repair and the diodes, and both
  full routes keep to the layers' own tracks. Reports from an earlier run are deleted first, since
  the router writes one only for a route with overflow, and a later route without any writes the
  earlier markers into its own report.
- Two faults met on the way were fixed as well: setup repair had removed the partition's reset
  port buffer (sign-off's ``port_buffers`` failed once), so every buffer on a port net is now kept
  from repair; and the top's clock-tree stage did not rerun when ``scan_clock.tcl``,
  ``ring_balance.tcl`` or ``shift.sdc`` changed, which it now does.

Tried and dropped: routing obstructions over the RAMs on Metal2 and Metal4 (the router already
counted no track there), density limits of 40 and 55% over the whole partition gap (1,800 and
1,931 tracks), strap pitches of 67.2 and 96 um at the top (5 and 6 tracks in the final route), and 9.6 and 33.6 um channels in the partition (the first too narrow, the
second no better than 24 um).

Before and after
~~~~~~~~~~~~~~~~

The layout of release 1.0 (344c04e) against this one (91e0aaa), ``make flow`` on 8 threads. Slacks
are the flow's own, from ``reports/5_1_grt.summary`` and ``reports/6_final_func.summary``.

=================================  ==============  ==============  ==============  ==============
figure                             partition 1.0   partition now   top 1.0         top now
=================================  ==============  ==============  ==============  ==============
overflow, first route (tracks)     5               0               66              0
  Metal2 / Metal3 / Metal4         1 / 0 / 4       0 / 0 / 0       0 / 3 / 0       0 / 0 / 0
  Metal5 / TopMetal1               0 / (not used)  0 / (not used)  9 / 54          0 / 0
overflow, route of the guides      4               0               71              0
WNS at global route (ns)           +0.462          +0.526          +0.005          +0.069
WNS routed, slow, func (ns)        +0.196          +0.291          +0.092          +0.087
hold routed, fast, func (ns)       +0.083          +0.071          +0.076          +0.083
wire length, final route (um)      1,665,205       1,655,600       2,366,536       2,326,847
global route, wall (s)             0.5             0.2 + 0.1       2.2             0.9 + 0.9
detailed route, wall (s)           3.9             1.4             18.6            8.7
router violations                  0               0               0               0
=================================  ==============  ==============  ==============  ==============

The route of the guides at 1.0 is the state after the incremental repair and diodes, which that
flow printed but did not total (``tools/logs/route_overflow.txt``); its wire length is the first
route's. The router's own estimate of its fullest area still reads 105% (partition) and 121%
(top) of what detailed routing can fill, as it read 104% and 120% at 1.0; detailed routing filled
those areas without a violation at both levels.

Maps of the final routes, with no gcell over capacity: ``congestion_channel_final.png`` and
``congestion_top_final.png``.
