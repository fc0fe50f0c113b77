ECO for release 1.2: symmetric output clamp
===========================================

Release 1.2 keeps every output within -8191 to +8191 (``doc/spec.rst``, Widely-linear FIR). The
change went in as a metal-only ECO on release 1.1's routed partition (``eco/README.rst``), so that
the four partitions and the top keep their cells, places, fill and base layers.

The files and make targets named below are those of release 1.2's commit, 8c752ac. From release
1.3 on the clamp is part of the RTL, and the ECO scripts take any patch and spare list
(``eco/README.rst``), so those files and targets are no longer in the tree.

Logic on the spares
-------------------

Bit 0 of each output register now loads ``r[0] | (r[13] & ~|r[12:1])`` of its result register
``r``, in place of ``r[0]``. The function sits between the result register and the output
register, where the path had 4.8 ns of setup slack, and the result registers stand within 50 to
110 um of spare clusters 22 and 23. Each output takes 13 or 14 spares: a NOR2 on each pair of
``r[12:1]``, NAND2s on pairs of those, two mux2s as OR gates, an inverter and an a21o that merges
``r[13]`` and ``r[0]``. The Q output's gates stand in clusters 24 and 19, 130 to 310 um from its
result register, since clusters 22 and 23 hold the I output's.

The first placement of the gates failed in the router's pin access: the output pins of
``spare_22_4``, ``spare_22_8`` and ``spare_24_7`` had no via position left between release 1.1's
held wires (``tools/logs/eco.txt``). The I output's ``r[6:5]`` pair then took an a21o and an inverter in cluster 23 in place
of the o21ai, and the Q output's a21o moved to cluster 19. Every pin of the next run had access.

From ``build/iqc_channel_eco/reports/7_eco.spares`` (distance from the spare to the farthest cell
on its nets, x plus y)::

    spare        master           function                                     farthest cell joined (um, x + y)
    spare_22_2   sg13g2_nor2_1    NOR of r[1], r[2]                            64.2 (_41966_)
    spare_22_3   sg13g2_nor2_1    NOR of r[3], r[4]                            68.1 (_41968_)
    spare_23_7   sg13g2_a21o_1    OR of r[5], r[6]                             169.4 (u_wl_fir.result_i\[2\]$_DFF_P_)
    spare_23_4   sg13g2_inv_1     NOR of r[5], r[6]                            10.1 (spare_23_7)
    spare_23_2   sg13g2_nor2_1    NOR of r[7], r[8]                            137.3 (u_wl_fir.result_i\[9\]$_DFF_P_)
    spare_23_3   sg13g2_nor2_1    NOR of r[9], r[10]                           160.8 (u_wl_fir.result_i\[10\]$_DFF_P_)
    spare_23_8   sg13g2_o21ai_1   NOR of r[11], r[12]                          166.3 (u_wl_fir.result_i\[11\]$_DFF_P_)
    spare_22_0   sg13g2_nand2_1   OR of r[4:1]                                 20.1 (spare_22_6)
    spare_23_0   sg13g2_nand2_1   OR of r[10:7]                                19.1 (spare_23_6)
    spare_23_1   sg13g2_nand2_1   OR of r[6:5], r[12:11]                       21.6 (spare_23_8)
    spare_23_6   sg13g2_mux2_1    OR of r[12:5]                                140.3 (spare_22_6)
    spare_22_6   sg13g2_mux2_1    OR of r[12:1]                                140.3 (spare_23_6)
    spare_22_5   sg13g2_inv_1     r[12:1] all 0                                16.7 (spare_22_7)
    spare_22_7   sg13g2_a21o_1    r[0] | (r[13] & r[12:1] all 0)               85.6 (u_wl_fir.result_i\[13\]$_DFF_P_)
    spare_24_2   sg13g2_nor2_1    NOR of r[1], r[2]                            171.5 (_24992_)
    spare_24_3   sg13g2_nor2_1    NOR of r[3], r[4]                            175.2 (u_wl_fir.result_q\[8\]$_DFF_P_)
    spare_24_8   sg13g2_o21ai_1   NOR of r[5], r[6]                            365.7 (spare_19_1)
    spare_19_2   sg13g2_nor2_1    NOR of r[7], r[8]                            330.9 (_24997_)
    spare_19_3   sg13g2_nor2_1    NOR of r[9], r[10]                           335.2 (_24999_)
    spare_19_8   sg13g2_o21ai_1   NOR of r[11], r[12]                          365.4 (_25002_)
    spare_24_0   sg13g2_nand2_1   OR of r[4:1]                                 20.9 (spare_24_6)
    spare_19_0   sg13g2_nand2_1   OR of r[10:7]                                17.2 (spare_19_6)
    spare_19_1   sg13g2_nand2_1   OR of r[6:5], r[12:11]                       365.7 (spare_24_8)
    spare_19_6   sg13g2_mux2_1    OR of r[12:5]                                339.7 (spare_24_6)
    spare_24_6   sg13g2_mux2_1    OR of r[12:1]                                339.7 (spare_19_6)
    spare_24_4   sg13g2_inv_1     r[12:1] all 0                                331.3 (spare_19_7)
    spare_19_7   sg13g2_a21o_1    r[0] | (r[13] & r[12:1] all 0)               353.0 (_24990_)

The inputs that the functions leave unused stay on their clusters' low ties, and the o21ai and a21o
inputs held high take their cluster's high tie.

``iqc_channel_eco_area.png`` (``make eco-image``) shows the partition from x = 0 to 320 um and
y = 700 to 1120 um, with the four spare clusters and the 69 routed nets highlighted. The result
registers stand beside cluster 22 (left, middle), and the RAMs fill the right of the picture.

.. image:: iqc_channel_eco_area.png

Routing
-------

The router also moves wires of nets next to the ones it routes. The stage therefore turns every
other net's wire into special wiring of the same shapes, routes the touched nets on Metal1 to
Metal4, and gives each held net its own wire back (``flow/eco_metal.tcl``). 69 nets were routed:
the 27 new nets, the 28 result register bits, and the ties whose inputs left them. Global routing
of the 69 nets took 0.2 s and detailed routing 1 s, with no violation, no antenna violation and no
unrouted net. The metal-only antenna repair was not needed. The refill placed no cell::

    spares_used 27
    nets_routed 69
    nets_held 27827
    cells_added 0
    cells_moved 0
    router_violations 0
    wiring_faults 0
    unrouted_nets 0

A comparison of the DEFs of release 1.1 and of the ECO shows 42 nets with new wiring (and new
pins), 27 new nets, and every other net and every other section (components, pins, special nets,
rows, tracks) unchanged to the character. The partition's abstract is release 1.1's byte for byte
(sha256 ``2660d640a6a02c54``). The top's DEF is release 1.1's own file (sha256
``c57bf8ccd0ec770d`` in both folders).

Sign-off
--------

``signoff run --record`` passed at both levels of release 1.2 (``signoff/iqc_channel_eco.toml``,
``signoff/mwanza_iqc_eco.toml``), with ``--out build/signoff-runs/LEVEL_eco``::

    SIGNOFF PASS iqc_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mwanza_iqc_eco: 31 passed; not applicable: rebuilt, faults, record

The partition's frozen check compared the ECO layout with release 1.1's routed DEF. It found no
change in ports, pins, pin order, outline, placement, base layers or clock tree, and none on
Metal5, TopVia1 and TopMetal1. Via4 was added to the held layers after that run, and a run of the
frozen check alone found no change on it either. Its figures are at their goals::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=69

At the top, sign-off refuses a start equal to the final layout, and the top's DEF is release 1.1's
own file. Its start is therefore release 1.1's routed netlist, and ports, netlist, clock tree and
logic came out unchanged (``cells_added=0 cells_removed=0 cells_resized=0``). The top's
configuration takes each partition at the 33.7 mW of the partition's own run.

==============================  ==============  ==============  ==============  ==============
figure                          partition 1.1   partition 1.2   top 1.1         top 1.2
==============================  ==============  ==============  ==============  ==============
setup slack, slow (ns)          +0.376          +0.369          +0.159          +0.159
hold slack, fast (ns)           +0.054          +0.054          +0.073          +0.073
shift hold, fast (ns)           +0.054          +0.054          +0.098          +0.098
power at full load, typ (mW)    33.6            33.7            140.9           141.3
static drop (% of supply)       0.101           0.101           0.269           0.270
mutants, all / control          26/30, 19/20    26/30, 19/20    29/30, 17/20    29/30, 17/20
==============================  ==============  ==============  ==============  ==============

The partition's worst setup path, away from the ECO, lost 7 ps. The new wires add coupling to the
nets beside them: in the slow extraction 1,179 nets changed their capacitance, 65 of them clock
nets (the most, ``clknet_3_0_0_clk_dsp``, from 26.5 to 31.9 fF). The mutants of both levels ran on
the patched copy. The partition's draw put one mutant on the old saturation's constant, which
sign-off proved equivalent, and the top's put one on its underflow test, which the new
``symmetric`` run caught.

The project's own checks passed on the ECO layout with the patched bench (``make eco-checks``:
scan shift, reset outputs, trunk, TopMetal2 spacing, flat timing), and the stricter antenna deck
found no marker on the ECO top's GDS in 10.9 minutes (``make eco-checks-antenna``). The trunk report reads 2.489 ns
of insertion in func and 3.453 ns in shift at the slow corner, a skew of 0.135 ns within each
partition (0.141 ns in release 1.1) and 0.430 ns across the block, and idle at 1.4% of full load.

Slack of the changed paths
--------------------------

``make eco-channel-paths`` times the two output registers' bit 0 before the change (release 1.1's
partition) and after it, in func mode on extracted parasitics (``reports/7_eco_paths_*.txt``):

==================================  ==================  ==================
path                                release 1.1 (ns)    release 1.2 (ns)
==================================  ==================  ==================
``out_i[0]`` setup, slow corner     +4.928              +4.051
``out_q[0]`` setup, slow corner     +4.774              +1.463
``out_i[0]`` hold, fast corner      +0.206              +0.279
``out_q[0]`` hold, fast corner      +0.257              +0.430
worst through the new gates, setup                      +1.463 (slow)
worst through the new gates, hold                       +0.279 (fast)
==================================  ==================  ==================

The Q output's worst path runs from ``result_q[5]`` through ``spare_24_8``, whose o21ai drives 366
um to cluster 19 with a 1.44 ns slew, and then through six more gates and 350 um back to the
output register's valid gate. It arrives at 5.80 ns against 7.26 ns required.

Proof
-----

``make eco-channel-equivalence`` proves the ECO netlist equal to the patched RTL::

    iqc_channel: EQUIVALENT (exit 0)

The same proof of release 1.1's routed netlist against the patched RTL, run once by hand in
``build/tests/equiv_release11``, fails where it must, on ``out_q[0]`` (``tools/logs/eco.txt``)::

    iqc_channel: NOT-EQUIVALENT (exit 1)

Sign-off's own comparisons passed as well: ``equiv`` (the ECO netlist against the synthesis of the
patched RTL) and ``rtl`` (against the patched RTL).

What failed on the way
----------------------

- The spares are kept from repair, so their pins could not be disconnected until the stage
  cleared the flag on each spare that it uses.
- Three spare output pins had no access, as described above.
- Sign-off's frozen check reads no database of the layout tool's schema (``incompatible database
  schema revision 0.139 > 0.129``), so its start is release 1.1's routed DEF.
- At the top the check refuses a start equal to the final layout (``frozen.start is the final
  layout itself``), since the top's DEF is release 1.1's. Its start is release 1.1's routed
  netlist, which compares ports, netlist, clock tree and logic, and the top has no figures for
  moved cells or rerouted nets.
- The first ECO make target, ``eco-channel``, had the name of the repair stage's target in
  ``flow/flow.mk``, so one call ran that repair stage on release 1.1's partition. Its outputs
  (``eco.odb``, ``eco.def``, ``eco.v`` beside release 1.1's ``final.*``) were deleted and the ECO
  targets renamed. Release 1.1's own files were not written.
- The bench's vectors run read release 1.1's cases from the repository until the patched copy
  passed its own cases folder (``+cases_dir``).
- In CI's clean checkout the proof stopped at first, because it takes the patched synthesis's
  stages as hints and the CI step had not synthesized the patched RTL. The proof's target now
  depends on that synthesis (8c752ac).
