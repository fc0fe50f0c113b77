Global-route overflow
=====================

The signed-off layout of 1b42c8e went into detailed routing on global routes that did not fit:
380 tracks over the adjusted capacity in the partition and 3,020 at the top. Detailed routing
cleared both without a violation, but a global route that overflows predicts neither the detours
nor the routed timing. This record takes both levels to 5 and 66 tracks. Zero was not reached at
either level, so the rest stands in ``signoff/pending`` under ``global_route_overflow``, and the
route check in CI now fails on any overflow that the file does not list.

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

What is left
------------

The partition keeps 5 tracks at the south-west corner of the lower RAM, where the rows beside the
RAMs meet its pin edge. The top keeps 66, of which 54 are on TopMetal1 over the RAM pair of
partition 1 (the only vertical layer over a RAM) and the rest at the same pair's west end. None of
these gcell edges is short of the layer's own tracks, and detailed routing finishes both levels
without a violation. The remaining step would move logic out of the column west of that pair,
which the placer fills with the register file and the ring logic next to their west-edge pins.
