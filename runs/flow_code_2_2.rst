Flow code of release 2.2
========================

Release 2.1 wrote the same clock-arrival parse three times (the tree's budget checks at 4 digits,
the partitions' clock times and the ring balance at 6), and two stages wrote and read their
extraction as a SPEF by hand while the ECO's before-report did not. Release 2.2 keeps the layout and
changes only how the flow gets there:

* ``clock_arrival`` in ``flow/constraints.tcl`` reads a pin's early and late arrival of one clock
  in one scene, at 6 digits, for all three users.
* ``extract_for_timing`` extracts, writes the SPEF and reads it back, and every stage that times
  on an extraction calls it before it sets a budget (``flow/finish.tcl`` at both levels, and
  ``flow/eco.tcl`` before and after its repair).
* ``budget_partition_inputs`` sets every partition pin's budget and then reads all the setup
  credits from one path search over the 950 pins, where it made one search per pin. The
  partitions' clock times of the slow func scene are read once per stage and handed to the early
  scenes.
* The RAM lead lookup stands once (``ram_lead``), ``delay_ram_registers`` lost an unused global,
  ``flow/cts.tcl`` sets ``::clock_tree_built`` once, and the root delay comment sits above
  ``hold_mean_arrival``.

Nothing moved
-------------

``make flow`` ran twice in empty build folders, at 8 threads: once on the sources of release 2.1's
records (e90f7de) and once with the change (e800100). Every stage's output that is compared below
is equal byte for byte, in both runs, to release 2.1's signed-off build:

============================  ==================  ==================
file                          iqc_channel         mwanza_iqc
============================  ==================  ==================
``4_1_cts.def``               7a735d044f57b900    0a3d4b3235697064
``5_1_grt.def``               50d4c13e41640ecd    d84d9fa0a8807e84
``5_2_route.def``             c9b50f03d4e1139c    4ad296d43b22baf2
``final.def``                 d57102d038ce6ae0    4138ab628a6a0d30
``final.v``                   1dd55fa2c1dc7573    f8fe67841e407f40
``final.spef``                67a3b16d4706ba66    cc3729126473200e
``final_slow.spef``           2372e69bff267877    47dffc3ee51aeb0c
``final_fast.spef``           0792308987e8d787    9f7506b70139d26e
============================  ==================  ==================

(first 16 digits of each sha256). The partition's three timing views and mean files are equal
too, and so are the routed timing summaries of both levels in both modes. The only report that
changed is the global route's ``.budgets`` list, where two RAM leads moved in the third decimal
(0.130 to 0.129 ns, and a capture RAM's clock from 2.313 to 2.314 ns) because the tree's checks now
read 6 digits instead of 4. No decision lies that close to a threshold: the smallest lead is
0.129 ns against the planned 0.05 ns.

Run time
--------

Seconds per stage from the stage runner's own count, both runs at 8 threads on the same machine,
which also ran simulations and proofs at the time. Stages of a second or less are left out.

==============  ===========  ==============  ==============
level           stage        e90f7de (s)     e800100 (s)
==============  ===========  ==============  ==============
iqc_channel     1_synth      5               5
iqc_channel     4_1_cts      3               4
iqc_channel     5_1_grt      3               3
iqc_channel     5_2_route    3               3
iqc_channel     6_1_final    4               4
mwanza_iqc      1_synth      2               2
mwanza_iqc      3_1_global   2               2
mwanza_iqc      3_3_place    2               2
mwanza_iqc      4_1_cts      68              38
mwanza_iqc      5_1_grt      69              47
mwanza_iqc      5_2_route    16              17
mwanza_iqc      6_1_final    72              35
==============  ===========  ==============  ==============

The top's tree, global route and final stages take 120 s less. Most of it is the path search at the
partition pins, which each of them runs once.

The ECO's before-report at the top
----------------------------------

``flow/eco.tcl`` sets the partition budgets and reports the timing that it starts from. Without
sign-off's SPEF (``ECO_SPEF``) it extracted, but the timer never read that extraction, so the
budgets and the before-report rested on no wire parasitics at all. We ran ``make eco-top
SIGNOFF_OUT=build/no-signoff`` on the routed top of each build above, so that the ECO took the
flow's own extraction. The stage's log and reports read:

======================================  ======================  ======================
                                        e90f7de                 e800100
======================================  ======================  ======================
partitions' mean, func slow (ns)        2.050 2.121 2.175 2.057 2.368 2.339 2.368 2.366
half the gap of the means (ns)          0.000                   0.168
before-report, setup / hold (ns)        +0.209 / -0.425         +0.059 / +0.051
mean clock arrival, before (ns)         not reported            2.696
after-report, setup / hold (ns)         -0.386 / +0.017         +0.059 / +0.051
mean clock arrival, after (ns)          not reported            2.696
stage time (s)                          76                      40
======================================  ======================  ======================

The old ECO saw hold misses of up to 0.425 ns that were not there, repaired them, and left the
routed top 0.386 ns short of setup once the after-report read its extraction. With the mend the
before-report reads the same mean clock arrival as the final stage's budget check (2.696 ns in
``6_1_final.budgets``), finds nothing to repair, and the after-report equals it. Both reports now
print the mean arrival. The ECO is not part of the released layout, and its repair was not rerun
with sign-off's own SPEF.

What was not run
----------------

Sign-off and the project's checks were not run on the second build, whose layout equals the
signed-off one. The partition's scratch ECO in CI and ``make eco-channel`` were not rerun here.
