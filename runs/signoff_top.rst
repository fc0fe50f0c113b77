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

Not checked, or open
--------------------

- Hold in shift at the fast corner is +0.007 ns at sign-off and -0.017 ns in flat timing, at the
  tone_sync and scan_in ports: the flow repairs hold in func, with the scan paths timed, but not
  the ports' paths as shift counts them, and flat timing counts their budget from a mean that
  includes the partitions' registers.
- In shift, the ADC and scan inputs run straight from a top port to a partition pin, and both the
  top's port and the partition's pin take half the scan period, so flat timing finds the top's
  side over its half on 133 pins, by up to 1.5 ns at the slow corner. No layout can meet that
  split.
- The static drop is fed over every TopMetal2 pin. The feed points of ``make power-sources``, at
  both ends of each strap, are not yet in the configuration.
- The top's figures at the partition pins rest on the partition's timing views.
