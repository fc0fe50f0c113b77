Sign-off of the partition
=========================

The last run signs the partition off: ``signoff run signoff/iqc_channel.toml --out
build/signoff-runs/iqc_channel --record`` on the layout of ``make gds-channel views`` at ee0005a
(RTL with ``IMAGE_TAPS`` 2, unchanged since 074f104), in 6 minutes::

    SIGNOFF PASS iqc_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

It took four runs to get there.

First run
---------

The first run, on the five-tap layout, failed two checks::

    FAIL  structure    5 of 6 items passed
            fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_dsp_n (asynchronous) to u_reset_sync.stage2 (clk_dsp).

The scan stitch had left the buffers that drove each scan output from a tie in synthesis. Their
net kept the port's name, so the written netlist drove ``scan_out`` twice. The stitch now removes
whatever drove a scan output before, back to the tie. The reset crossing needed its entry in the
configuration, which has it now. The run was stopped when the sizing parameter changed to two taps
and the partition was built again under it, and the next one was ended from outside during the
bench's compile, so neither gave a verdict.

Record and repair on the corners' parasitics
--------------------------------------------

The third run passed every check but ``record``, which needs the run's figures in
``runs/signoff.csv``, and the fourth wrote them. Between the two, the flow changed the way it
reads parasitics after routing. Sign-off takes the kit's nominal extraction rules times 1.12 at
the slow corner and 0.88 at the fast one, and the flow had repaired on the nominal values. It now
extracts each corner as sign-off does and repairs on the slow one, which took the partition's
setup slack at sign-off from +0.21 to +0.41 ns.

Results
-------

=====================================  ===========  ===========
figure                                 third run    last run
=====================================  ===========  ===========
setup slack, func, slow (ns)           +0.210       +0.410
hold slack, fast (ns)                  +0.046       +0.046
shift setup, slow (ns)                 +17.57       +17.46
clock latency, slow (ns)               1.122        1.116
clock skew (ns)                        0.150        0.144
clock-pin slew, typical (ps)           51.9         52.2
port register skew (ns)                0.084        0.077
static drop (% of supply)              0.006        0.006
router / DRC markers                   0 / 0        0 / 0
cell area (um2)                        390,292      389,252
placed cells                           28,097       27,768
utilisation, cells and RAMs (%)        63.3         63.2
=====================================  ===========  ===========

The outline is 646.56 x 1217.16 um, from the synthesized area plus scan and 15% at 62%. The cells
as placed fill 57.9% of the core less the RAMs and their halos, because the tree and repair added
8% rather than the 15% allowed for.

Layout with spares and decap cells
----------------------------------

The partition was signed off again on the layout of the global-route fixes, with its spare cells,
decap cells and the 75.6 um RAM gap (``runs/route_overflow.rst``, ``runs/spares_decap.rst``), by
``signoff run signoff/iqc_channel.toml --record --out build/signoff-runs/iqc_channel``::

    SIGNOFF PASS iqc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===========  =============
figure                                 last run     this layout
                                       above        
=====================================  ===========  =============
setup slack, func, slow (ns)           +0.410       +0.166
hold slack, fast (ns)                  +0.046       +0.080
clock latency, slow (ns)               1.116        1.292
clock skew (ns)                        0.144        0.127
static drop (% of supply)              0.006        0.050
power at full load (mW)                33.9         34.4
band change (cycles)                   (no goal)    7
die area (um2)                         786,967      786,967
cell area (um2)                        389,252      393,986
placed cells                           27,768       28,085
=====================================  ===========  =============

Static drop
-----------

The first runs above fed the drop over every TopMetal1 pin of the partition, as sign-off does by
default, and read 0.006%. Since then ``make power-sources`` feeds it only where the top's
TopMetal2 straps cross those pins (520 points, ``signoff/iqc_channel.power.toml``), which the
clean-checkout run of 1b42c8e used (``runs/signoff_clean.rst``) and this layout reads as 0.050%
(0.60 mV).

Not checked
-----------

The partition's timing is its own. Flat timing across its pins is the project's own check.

Layout without global-route overflow (91e0aaa)
----------------------------------------------

The second pass of ``runs/route_overflow.rst`` moved the RAMs 24 um from the east edge and narrowed
the rail-to-strap vias. Its first sign-off run, at 7680015, failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_dsp_n

Timing-driven placement had put a buffer on ``rst_dsp_n``, so the flow's port buffering passed the
port by, and setup repair then removed that buffer. Every buffer on a port net is now kept from
repair (``flow/legalize.tcl``). The run on 91e0aaa, with ``--record``,
``--out build/signoff-runs/iqc_channel``::

    SIGNOFF PASS iqc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===========  =============
figure                                 release 1.0  91e0aaa
=====================================  ===========  =============
setup slack, func, slow (ns)           +0.166       +0.376
hold slack, fast (ns)                  +0.080       +0.054
clock latency, slow (ns)               1.292        1.215
clock skew (ns)                        0.127        0.115
static drop (% of supply)              0.050        0.101
power at full load (mW)                34.4         33.6
cell area (um2)                        393,986      392,293
placed cells                           28,085       27,956
=====================================  ===========  =============

The static drop doubled with the four-cut vias from the rails to the straps, and stays a
fifteenth of the level's 1.5%. The worst point (1.21 mV) is a register near the west edge.

