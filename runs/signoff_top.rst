Sign-off of the top
===================

The top runs read the top built by ``make gds-top`` beside the partition that signed off
(``signoff_channel``), from the RTL at ee0005a. The third, with ``--record``, signs the top off::

    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: frozen, rebuilt, faults, record

The second had failed only ``crossings``, which lacked the configuration's entries for the ring
crossing and the resets (added at a9fec81), and ``record``, which had no row of figures yet.

First run
---------

The first run failed five checks besides the crossings, and was stopped once DRC and LVS had
passed::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 440 of 18901 loaded nets have no or partial parasitics (unrouted or open?): net2538, ...
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_capture.u_ram_raw1.u_macro/A_DOUT[2] 65.95 fF (at most 64)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.36866 ns (at least 0), u_regfile.capture_select[1]$_DFFE_PN0P_/Q to u_ring_if.u_dsp_port.response_rdata[5]$_DFF_P_/D; 12 of 5482 endpoints miss
    ERROR power        the parasitics do not fit the layout (net diode_u_channel0_adc_i\[8\] not found)
    ERROR ir           the parasitics do not fit the layout (net diode_u_channel0_adc_i\[8\] not found)

Every one of the 440 nets held an antenna diode at a partition pin, named after the pin with its
bracket. The netlist and the parasitics spell such a name differently, so the net lost its
parasitics and power and drop could not be read. The diodes' names now keep to letters, digits and
underscores.

The setup miss and the load over the RAM pin's limit came from the parasitics. The flow had
repaired on the kit's nominal extraction, where the path read +0.12 ns, and sign-off takes 1.12
times that capacitance at the slow corner. The path runs from the register file's capture select
through weak gates on nets of 125 to 148 fF to the ring port, so it lost 0.49 ns. With the slow
corner's capacitance scaled as sign-off scales it, the flow read -0.34 ns on the same layout, and
its repair after routing now works on that corner.

Two more changes went in with it. Repair stages leave ``scan_en`` free, so the scan paths are timed
and get hold repair for shift, and the margins that repair adds (at the RAMs' and partitions'
pins) stay out of the flow's reports, which read the SDC as sign-off does.

Results
-------

====================================  ============  =================
figure                                first run     second, third run
====================================  ============  =================
setup slack, func, slow (ns)          -0.369        +0.157
hold slack, func, fast (ns)                         +0.049
hold slack, shift, fast (ns)                        +0.007
unannotated nets                      440           0
pins over their load limit            1             0
clock latency, slow (ns)                            3.065
clock skew, own registers (ns)                      0.331
port register skew (ns)                             0.207
clock-pin slew, typical (ps)                        55.1
static drop (% of supply)             not read      0.030
router / DRC markers                  0 / 0         0 / 0
cell area (um2), own cells                          304,841
====================================  ============  =================

The project's own checks on the same layout: the trunk check passes (insertion 1.95 to 2.24 ns,
skew 0.136 ns in each partition and 0.410 ns across the block, idle power 0.6% of load), the
TopMetal2 spacing check passes, and flat timing meets the partition pin split in func at both
corners but fails in shift (see below, and ``signoff/pending``).

Shift at the ports
------------------

The project's flat timing check still failed in shift at the layout above::

    FAIL: shift slow: u_channel2/scan_in[0]: the top side takes 1.536 ns over half the period
    FAIL: shift fast: hold WNS -0.017 ns, TNS -0.017 ns (paths in shift_fast.tsv.min)

The ADC and scan pins run straight from a top port to a partition pin. In shift the port took half
the 40 ns scan period and the partition pin the other half, so the port buffer and the wire had no
time at all: 112 pins missed the split at the slow corner, and at the fast corner 112 did and nine
ADC pins reached their partition 0.002 ns before its mean clock arrival. The configuration now
gives the outside 15 ns of the period at ``adc*``, ``scan_in*`` and ``scan_out*`` in shift
(db84376), and ``shift.sdc`` sets the same maximum delays.

Hold at the tone_sync and scan_in ports failed because the flow repaired hold in func only, where
the scan paths are timed against clk_dsp, not against clk_scan as shift reaches the two trees. The
top's repair stages now load shift as a second mode, with a scene at each corner and the same hold
margin at the partition pins as in func, so every repair pads hold in both modes and still sees func
setup. ``flow/constraints.tcl`` is shared with the partition, so the partition's stages ran again;
its DEF, netlist, SPEF, timing views and GDS came out byte for byte the same, and its sign-off
stands. On the rebuilt top, ``make checks`` passes all five checks (block skew 0.384 ns, idle
power 0.6% of load).

The fourth run failed only ``levels``: the partition's own sign-off ran at the same time and had
not yet written its report when the top's run looked for it. The fifth, with ``--record``, signs
the top off again::

    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ==================  ==================
flat timing                     before              after
==============================  ==================  ==================
func, slow: setup / hold (ns)   +0.216 / +0.081     +0.287 / +0.222
func, fast: setup / hold (ns)   +2.533 / +0.022     +2.548 / +0.068
shift, slow: setup / hold (ns)  +10.826 / -0.012    +12.173 / +0.141
shift, fast: setup / hold (ns)  +16.098 / -0.017    +16.655 / +0.050
split misses, shift slow        112, up to +1.536   0, worst -3.516
split misses, shift fast        121, up to +0.656   0, worst -4.363
==============================  ==================  ==================

==============================  ==================  ==================
sign-off                        third run           fifth run
==============================  ==================  ==================
setup slack, func, slow (ns)    +0.157              +0.152
hold slack, func, fast (ns)     +0.049              +0.052
hold slack, shift, fast (ns)    +0.007              +0.078
hold slack, shift, slow (ns)                        +0.286
cell area (um2), own cells      304,841             304,837
==============================  ==================  ==================

Layout with spares and decap cells
----------------------------------

The top was signed off again on the layout of the global-route fixes, with its spare cells, decap
cells and the partition pin nets kept from repair (``runs/route_overflow.rst``,
``runs/spares_decap.rst``). The first run, with ``--record``, passed every check::

    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: frozen, rebuilt, faults, record

The configuration then took the partition's power from its own last run (34.4 mW for 33.9), and
``signoff run --release`` passed on the same layout (``runs/release.rst``).

====================================  =================  =================
figure                                third run above    this layout
====================================  =================  =================
setup slack, func, slow (ns)          +0.157             +0.190
hold slack, func, fast (ns)           +0.049             +0.074
hold slack, shift, fast (ns)          +0.007             +0.087
clock latency, slow (ns)              3.065              3.351
clock skew, own registers (ns)        0.331              1.137
clock-pin slew, typical (ps)          55.1               62.5
static drop (% of supply)             0.030              0.271
power at full load (mW)                                  142.0
router / DRC markers                  0 / 0              0 / 0
cell area (um2), own cells            304,841            310,803
====================================  =================  =================

The clock latency and skew are sign-off's measures over the top's own registers in shift, where
``clk_scan`` also drives the ``clk_ring`` tree (``runs/trunk.rst``). The third run read the static drop
before ``make power-sources`` fed the top at its straps' ends alone, which the clean-checkout run
of 1b42c8e read as 0.27% (``runs/signoff_clean.rst``). The project's own checks passed on this layout. Flat timing reads +0.248 ns of
setup in func at the slow corner and +0.088 and +0.096 ns of hold in func and shift at the fast
corner, with every partition pin inside its half-period split.

Not checked, or open
--------------------

- The top's figures at the partition pins rest on the partition's timing views.
- On the earlier layouts flat timing's shift hold at the fast corner was exactly the flow's
  0.05 ns margin. On this layout it is +0.096 ns.

Layout without global-route overflow (91e0aaa)
----------------------------------------------

The top run on 91e0aaa, after the partition's, with the partition's power set to its run's
33.6 mW, ``--record`` and ``--out build/signoff-runs/mwanza_iqc``::

    SIGNOFF PASS mwanza_iqc: 30 passed; not applicable: frozen, rebuilt, faults, record

====================================  =================  =================
figure                                release 1.0        91e0aaa
====================================  =================  =================
setup slack, func, slow (ns)          +0.190             +0.159
hold slack, func, fast (ns)           +0.074             +0.073
hold slack, shift, fast (ns)          +0.087             +0.098
clock latency, slow (ns)              3.351              3.200
static drop (% of supply)             0.275              0.269
power at full load (mW)               144.0              140.9
cell area (um2), own cells            310,803            311,529
placed cells                          19,729             19,933
====================================  =================  =================

The project's own checks passed on this layout. Flat timing reads +0.263 ns of setup in func at
the slow corner and +0.086 and +0.075 ns of hold in func and shift at the fast corner, with every
partition pin inside its half-period split.

