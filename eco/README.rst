Metal-only ECOs
===============

A metal-only ECO changes the function of a routed level without touching its base layers. The new
logic goes onto the spare cells that every level carries in clusters (``flow/spares.tcl``), every
cell keeps its place and orientation, and only the nets whose pins change are routed again. The
rest of the wiring stays as it was, so the level's abstract, pins and timing away from the change
are those of the start.

An ECO is written as two files. The patch changes the sources, and the proof and the bench run on a
copy of the sources with the patch applied. The change file says which spare cells take which
functions, and how they join the existing nets. The ECO stage (``flow/eco_metal.tcl``) reads the
routed level's database, sources the change file, routes the touched nets and writes a new
database, DEF, netlist and parasitics in a folder of the ECO's own.

Writing an ECO
--------------

The patch is a unified diff taken at the top of the repository (applied with ``patch -p1``). It
holds the RTL change, and may also hold the matching change to the reference model, the cases and
the bench. Several patches can be given, and they are applied in order. A patch that adds a source
file needs the whole RTL list in ``ECO_RTL``, since the copy's RTL list is taken from the
repository's own. A change that keeps the function (a gate moved onto a spare, say) needs no patch.

The change file is Tcl. It is sourced after the start database is read, with the level's block in
``$block``, and it uses these commands:

=========================================  ===========================================================
command                                    effect
=========================================  ===========================================================
``set eco_top_layer LAYER``                the top layer of the new wires (required)
``eco_spare NAME MASTER FUNCTION PINS``    spare ``NAME`` takes a function. ``PINS`` pairs each pin
                                           with a net. A pin left out stays tied low, and the net
                                           ``tie_high`` is the cluster's high tie. ``FUNCTION`` is
                                           only a label for the report.
``eco_load CELL PIN FROM TO``              a pin of the design moves from net ``FROM`` to net ``TO``
``eco_free_spare MASTER CELL``             the name of the nearest free spare of ``MASTER`` to
                                           ``CELL`` whose pins all have access (below)
``eco_net NAME``                           an existing net, or a new one if its name starts with
                                           ``eco_``
=========================================  ===========================================================

``eco_spare`` refuses a cell that is not a spare, is of another master, or has an input off its
cluster's ties, so a spare cannot be used twice. Any net that an ECO creates must be named
``eco_*``, which also lets the path report find the new logic. Spare names change whenever the
spare placement changes, so a change file should find its spares with ``eco_free_spare`` and its
cells by register names, which synthesis keeps, rather than by instance numbers.

The scratch change (``scratch/invert_out_i7.tcl``) shows the usual pattern. It finds the gate
that loads bit 7 of the I output register, takes the nearest free inverter, and puts it on the
gate's input from ``result_i[7]``::

    set spare [eco_free_spare sg13g2_inv_1 [$gate getName]]
    eco_spare $spare sg13g2_inv_1 "NOT of result_i\[7\]" [list A $bit Y eco_scratch_bit7_n]
    eco_load [$gate getName] $pin $bit eco_scratch_bit7_n

A gate moved onto a spare of its own master takes the gate's three nets with ``eco_spare``, and
then ``eco_load`` moves the gate's inputs onto the spare's old tie net and its output onto an
unused ``eco_*`` net.

Running an ECO
--------------

The targets of ``eco/eco.mk`` take the ECO from these variables:

=================  =================================================================================
variable           meaning
=================  =================================================================================
``ECO_NAME``       the ECO's folder, ``$(BUILD)/eco/ECO_NAME`` (``scratch`` when not given)
``ECO_LEVEL``      ``iqc_channel`` (default) or ``mwanza_iqc``
``ECO_PATCH``      the patch files, in order
``ECO_CHANGE``     the change file
``ECO_START``      the routed database, ``$(BUILD)/ECO_LEVEL/final.odb`` unless given. Only this
                   default start is routed first by the same make call.
``ECO_ENDPOINTS``  pins whose slack ``eco-paths`` reports before and after the change
=================  =================================================================================

For example::

    make eco ECO_NAME=fix1 ECO_PATCH=fix1.patch ECO_CHANGE=fix1.tcl

Register pins in ``ECO_ENDPOINTS`` need their brackets escaped for the timer and their ``$``
doubled for make, as in ``ECO_ENDPOINTS='u_wl_fir.out_i\[7\]$$_DFF_PN0_/D'``.

=====================  ==========================================================================
target                 result
=====================  ==========================================================================
``eco``                ``eco-check`` and ``eco-equivalence``, the whole run of a change
``eco-src``            the sources with the patches applied, in ``ECO_NAME/src``
``eco-synth``          synthesis of the patched RTL of the level, in the ECO's folder
``eco-route``          the ECO stage: ``final.odb``, ``.def``, ``.v`` and three SPEFs, and
                       ``reports/7_eco.*``
``eco-timing``         routed timing of the ECO level in func and shift mode
``eco-check``          the route check in its ECO mode
``eco-equivalence``    the proof of the ECO netlist against the patched RTL
``eco-start-differs``  the same proof of the start's netlist, which must fail
``eco-views``          the partition's abstract and Liberty, with the abstract compared with the
                       start's
``eco-gds``            the merged GDS of the ECO level
``eco-paths``          slack at ``ECO_ENDPOINTS`` and through the ``eco_*`` nets, before and after
``eco-image``          a picture of the ECO's area with the routed nets and the used spares
                       highlighted (``ECO_IMAGE_AREA`` in um overrides the area)
``eco-sim``            the patched bench, in the copy's own build folder (``eco-model-test`` for the
                       model)
``check-spares``       pin access of the spare cells on both routed levels
=====================  ==========================================================================

The ECO stage
-------------

The router also moves wires of nets next to the ones it routes. The stage therefore turns every
other net's wire into special wiring of the same shapes while it routes, and gives each held net its
own wire back afterwards. The touched nets are routed from Metal2 up to ``eco_top_layer``. Only
they are ordinary nets during the antenna check, and a violation is repaired with metal jumpers
alone, since a metal-only ECO may add no diode. The fill is placed again, which must add nothing
because no cell moved. The stage then compares every cell's place with the start's and fails unless
it added and moved no cell and left no router violation, wiring fault or unrouted net.

``reports/7_eco.summary`` gives these counts and each routed net's length, and
``reports/7_eco.spares`` lists each used spare with its function and the farthest cell it joins.

Checks
------

The route check's ECO mode (``flow/check_route.py LEVEL FOLDER --eco``) holds the ECO folder to
the flow's bar: the stage's counts must all be zero, the antenna check of the new wires must have
run and found nothing, no constraint may match nothing, and the routed timing of both modes must
have no negative slack. ``check-eco-bad`` feeds it a copy of the scratch ECO's reports with two
moved cells, an unrouted net and three antenna violations, and expects it to name all three.

The proof compares the ECO netlist with the patched RTL. It takes the stages of the patched RTL's
synthesis as hints, so ``eco-equivalence`` synthesizes the patched RTL in the ECO's folder first.
``eco-start-differs`` runs the same proof on the start's netlist and requires ``NOT-EQUIVALENT``,
which shows that the patch changes the function and that the proof sees the change. An undecided
proof counts as a failure there too.

Pin access of the spares
------------------------

A spare is only useful while a new wire can still reach its pins. The bottom routing layer is
Metal2, so every pin is reached through a Via1 on its Metal1. Routing of the level may run Metal2
wires of other nets straight over an unused spare's output, and the spare is then shut in.
``flow/check_spares.tcl`` reads a routed database or DEF and tries, for every signal pin of every
``spare_*`` cell, the via positions that the router tries: on the Metal2 tracks across the pin and
the Metal1 tracks along it, halfway between tracks, and flush with or centred on the pin's shape. A
position is open when the via's Metal1, cut and Metal2 keep the kit's spacing (the layer's width and
run-length table, corner to corner) to every shape of other nets, routed or special, and to the
other pins and obstructions of the cells around. Shapes of the pin's own net do not count, because
an ECO moves the pin off its tie.

The check prints each level's count of spare cells, pins and pins without any open position, lists
the pins with the fewest open positions, and names every pin without one. It exits 1 if any spare
cell (ties aside) has such a pin. Tie cells are counted and reported, but their nets are routed
already. The full table goes to ``$(BUILD)/spares/LEVEL.txt``. ``check-spares-bad`` runs it on
``tests/cases/spares_bad/shut_output.def``, where another net's Metal2 wire covers the output of
``spare_0_4``, and expects that pin, and no other, to be refused.

On release 1.1's partition the check finds 20 spare pins without access. Among them are the
outputs of ``spare_22_4``, ``spare_22_8`` and ``spare_24_7``, which the router refused in the first
run of release 1.2's ECO, and none of the 27 spares that release 1.2 finally used is among them.
On a layout of the current flow, a probe change used five spare pins that the check named and two
that it found with only three open positions. The router found no access point at the five, and
routed the two.

``eco_free_spare`` uses the same test and passes over a spare that has a pin without access, with a
line in the stage's log.

The scratch change in CI
------------------------

``scratch/`` holds a one-gate change that CI makes on the current routed partition and that is
never released. The patch inverts bit 7 of the I output register, and the change file puts the
nearest free inverter between ``result_i[7]`` and the gate that loads that bit. The ECO routes three
nets: the new net, ``result_i[7]`` and the tie net that the inverter's input leaves.

``make ci-eco`` runs the scratch change on ``$(BUILD)/iqc_channel/final.odb`` in
``$(BUILD)/eco/scratch``, then the route check, ``check-eco-bad``, the proof of the ECO netlist
against the patched RTL, and ``eco-start-differs``. After ``make route-channel`` it takes about a
minute.

The top
-------

The same targets run at the top with ``ECO_LEVEL=mwanza_iqc``, on the partition views in
``$(BUILD)/iqc_channel``. ``eco-views`` is for the partition only. A change at the top that keeps the
function went through the route check and the proof, but no top ECO has been released.

Release 1.2
-----------

Release 1.2 (the symmetric output clamp) was built this way on release 1.1's routed partition, and
it is kept at commit 8c752ac with its patches, its spare list and its release targets. Its record is
``runs/eco.rst``. The clamp is now part of the sources, so ``make flow`` builds release 1.2's
function from RTL.
