Spare cells, the ECO stage and decap cells
==========================================

The layout of 1b42c8e carried no spare cells, its ECO stage had only run with nothing to mend,
and its rows held plain fill alone. Both levels now get spare clusters after global placement and
decap cells before detailed routing, and the ECO stage has moved a gate onto a spare in a scratch
build.

Spare cells
-----------

``flow/spares.tcl`` runs at the start of legalization, after global placement and the scan
stitch. It places clusters of ten cells (two NAND2, two NOR2, two INV, MUX2, AO21, OAI21 and the
scan flop ``sg13g2_sdfrbpq_1``) on a grid over the core, at least 10 um from any macro, with a
count of 1% of the level's logic cells. Tie cells drive the inputs, eight pins each at most. From
the legalization logs of this layout::

    spares: 27 clusters of 10 cells, 270 cells in all for 26577 cells of logic, grid pitch 159.4 um
    spares: 15 clusters of 10 cells, 150 cells in all for 15178 cells of logic, grid pitch 232.7 um

The logic cells and ties are marked not to be touched, so repair neither sizes nor removes them.
The flop is left free, because the tree builder stops on a flop that may not be touched. Its
clock is tied low, so it is no clock sink. The floorplan check and the scan shift check leave
``spare_*`` flops off the chains.

ECO on the routed partition
---------------------------

The ECO stage ``flow/eco_spare.tcl`` (make ``eco-spare-channel``) moves one gate's function onto
a spare of the same master on the routed database. Each of the gate's signal pins hands its net to
the spare's pin of the same name, the gate's inputs take the spare's old tie net, the wires of the
touched nets are destroyed, and an incremental global route and detailed route join them again.
It then compares every cell's place and orientation with those before the change, checks the
wiring, and writes ``eco.odb``, ``eco.def`` and ``eco.v``. The make target then proves
``eco.v`` equal to the RTL.

The run was made in a scratch build of this commit's flow (``BUILD=/var/cache/mwanza-iqc/eco2``),
moving the NAND2 ``_34570_`` next to cluster 13 onto ``spare_13_0``. Nothing of it is in the
design::

    gate _34570_ spare spare_13_0 master sg13g2_nand2_1
    nets_routed 4
    cells_moved 0
    router_violations 0
    wiring_faults 0
    unrouted_nets 0

    iqc_channel: EQUIVALENT (exit 0)

Detailed routing of the four nets took 0.8 s. The same change on the layout before the partition's
RAM gap grew (``_31990_`` onto ``spare_13_0``) gave the same figures.

The top's target ran too, in a scratch build of the flow at 91e0aaa with 4 threads
(``BUILD=/var/cache/mwanza-iqc/eco-top/build``), moving the NAND2 ``_13523_``, the one nearest a
spare of its master, onto ``spare_13_1``. Nothing of it is in the design::

    gate _13523_ spare spare_13_1 master sg13g2_nand2_1
    nets_routed 4
    cells_moved 0
    router_violations 0
    wiring_faults 0
    unrouted_nets 0

    mwanza_iqc: EQUIVALENT (exit 0)

The incremental global route took 0.16 s and detailed routing of the four nets 0.47 s. The proof
compares the patched netlist with the RTL, with the partitions compared at their pins.

Decap cells
-----------

``flow/decap.tcl`` runs at the start of detailed routing. It fills the free sites within 40 um of
the clock root (the partition's clock pin, the top's root mux and regional gates) and in the three
rows under every RAM's pins with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, and the narrower gaps
there with fill at once. Its first run left only decap cells among the spacers, so the post-route
repair treated every one-site gap as illegal and undid its round (``DPL-0002``), which left the
top at -0.151 ns. With the gaps filled, the round was kept and the top closed at +0.084 ns.

``flow/decap_capacitance.py`` measures each decap cell's supply capacitance in a small-signal
simulation of the kit's netlist at 1 MHz and reads its leakage from the kit's Liberty:

===========  =========  ==============  ===================  =======================
level        cells      C, typical      C, slow (1.08 V)     leakage, typical / slow
===========  =========  ==============  ===================  =======================
iqc_channel  144        4.56 pF         4.35 pF              102 / 25 nW
mwanza_iqc   349        9.27 pF         8.83 pF              206 / 51 nW
===========  =========  ==============  ===================  =======================

A decap_8 is 35.5 fF, 0.83 of the 42.6 fF that its 2.84 um2 of gate at 15 fF/um2 would give. The
block adds 27.5 pF in all (four partitions and the top) for 0.61 uW of leakage at the typical
corner, under 0.1% of the idle power of the trunk report (``runs/trunk_report.txt``), so the
idle ratio does not move in its first decimal. One of the top's decap_4 cells (``FILLER_58_1213``) was
not placed by ``flow/decap.tcl``, and where it came from was not traced.

Not done
--------

The decap cells cover only the regions named above. The rest of the free rows takes plain fill,
so that post-route repair and later ECOs keep room, and the drop on the supply is not compared
with and without them, since static drop does not see them.
