Design review
=============

The plan was reviewed twice before design work, by working concrete cases
through it. Each finding that held is listed with its failing case, its
severity, the change it caused and the test or run that covers it. Bench runs
are named by their plusargs (see ``tb/README.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A ring write to the coefficients of a disabled channel reaches a stopped
       clock, and the crossing waits for ever.
     - high
     - The gate controller opens a channel's gate during reset until its
       synchronizer releases, and while a coefficient request to it is open.
     - ``test=ring``: tables loaded with every channel disabled, read back,
       then enabled
   * - R2
     - A shifted 0 reaching a reset synchronizer's output resets a domain in
       mid-shift.
     - high
     - A reset mux after every synchronizer passes the pin in test mode; the
       pins are held inactive in ``shift`` only.
     - ``checks/scan_shift`` through all 24 chains; ``shift`` timing in
       sign-off
   * - R3
     - The LMS could not read the current set, its result never reached the
       active set, and a band change during a run mixed sets or bands.
     - high
     - Band latched at capture start, abort rule, read and whole-set
       write-back through the coefficient port, reload after a write to the
       active band.
     - ``test=calib``: two runs converge, band change in each phase
   * - R4
     - Valid rose on enable before the reload swapped and the history
       refilled.
     - high
     - Output valid needs the enable reload's swap and N + 2 samples of
       history.
     - ``test=enable`` against the reference model
   * - R5
     - A reset of one side of the ring crossing cleared the held fields while
       the other side sampled them.
     - medium
     - Held fields without reset, each side takes them on its synchronized
       edge, a taken request completes once.
     - ``test=resets``, and ``test=resetmin`` with each reset in every
       ``clk_dsp`` cycle of a ring write
   * - R6
     - After a swap the FIR's window still holds samples interpolated with the
       old ``mu``.
     - medium
     - The per-sample tag rule in the specification, followed by the model.
     - ``test=band`` and ``test=vectors`` against the model
   * - R7
     - Outlines sized from the netlist before scan, tree and repair land near
       75% utilization.
     - high
     - Utilization defined on the placed area, outlines fixed at RTL freeze
       from the first full pass.
     - ``flow/check_floorplan.py`` on the placed design
   * - R8
     - The locked cell ceiling is twice the estimate.
     - medium
     - Not adopted: the ceiling allows for synthesis settings. The README
       reports the count against the estimate.
     - ``runs/synth_first.rst``
   * - R9
     - The coefficient RAM's 5.2 ns read leaves no room behind it, and the
       first reload address came through a register.
     - medium
     - RAM outputs registered at the pins, pins facing logic, first address
       straight from the band pins (7 cycles).
     - slow-corner timing in sign-off; ``test=band`` bound on the swap
   * - R10
     - In ``shift`` the two trees differ by about 3 ns and the scan flop keeps
       its hold check on D.
     - medium
     - Paths between the ``clk_ring`` and ``clk_dsp`` trees are balanced for
       hold or cut in the ``shift`` SDC with a reason.
     - ``shift`` hold at the fast corner in sign-off; the floorplan check
       holds every scan flop's enable to ``scan_en``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With two register sets, a reload soon after a swap overwrote the set
       that the FIR still used for samples in flight.
     - high
     - Three sets and a set tag on every sample; a reload fills only a set
       that no sample in flight names.
     - ``test=wbswap``: second swaps 7 to 11 cycles after the first, which
       need the third set
   * - S2
     - An asynchronously asserted reset cleared the RAM address bits on
       different edges while the write enable was still high.
     - high
     - The RAM control registers clear on a reset that is also asserted
       through two flops.
     - ``test=wbswap``: ``rst_dsp_n`` at each word of a commit, then the
       other bands read back
   * - S3
     - A channel disabled during capture was calibrated from frozen samples.
     - medium
     - Each channel's capture must be valid throughout, or the channel is
       skipped and reported.
     - ``test=calib``: channel disabled during capture
   * - S4
     - A ring set write interleaved with the LMS write-back left a mixed set.
     - medium
     - Ring coefficient writes to a masked channel are refused with BUSY from
       capture start to the end of the run.
     - ``test=calib``: BUSY refusal
   * - S5
     - A reload during the LMS write-back read two new words and two old ones.
     - medium
     - A four-word write buffer commits a set as a whole, and a reload during
       the commit takes the buffered words.
     - ``test=wbswap``: band writes aimed at the write-back's reload

Review of the signed-off layout
-------------------------------

The layout signed off at 1b42c8e was read again as a block owner's hand-off. These findings
changed the flow and the records, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Detailed routing started on global routes 380 tracks (partition) and
       3,020 tracks (top) over capacity, most of them against layer
       adjustments stricter than what detailed routing fills.
     - medium
     - Adjustments from detailed routing's track use, without the rounding
       that halved TopMetal1; rail-to-strap vias four cuts wide; TopMetal1
       straps at the top clear of the RAM pairs' ends; a routing channel east
       of the partition's RAMs; a taller and partly less dense RAM gap in the
       partition, and taller pin bands at the top. Detailed routing follows a
       full route of the final netlist. No overflow remains at either level.
     - ``runs/route_overflow.rst``; the route check in CI fails on any
       overflow of the final route
   * - L2
     - Antennas on nets into the partitions were never checked with the
       stricter deck, and 42 pin diodes were cut off from their pins by hold
       buffers added after them.
     - medium
     - The stricter deck runs under ``make signoff`` and fails over 220; the
       nets into the partitions are kept from repair once their diodes are
       in.
     - ``checks-antenna`` and ``checks-antenna-bad``;
       ``runs/antenna_strict.rst``
   * - L3
     - The trunk report covered func at the slow corner only, its insertion
       differed from sign-off's latency, and its full-load power was 262.6 mW
       against sign-off's 141.9 mW.
     - medium
     - Both modes at both corners with the RAMs as sinks, each figure's
       definition stated, and power from the workload on the routed
       netlists.
     - ``checks-trunk``; ``runs/trunk_report.txt``, ``runs/trunk.rst``
   * - L4
     - No spare cells, and the ECO stage had never changed a routed layout.
     - medium
     - Spare clusters at 1% of the cells on both levels, and a metal-only
       ECO stage that moves a gate onto a spare.
     - ``runs/spares_decap.rst``: scratch ECO, no cell moved, proved equal
       to the RTL
   * - L5
     - The rows carried no decoupling.
     - low
     - Decap cells around the clock root and under the RAM pins, placed
       before detailed routing.
     - ``runs/spares_decap.rst``: 4.56 pF a partition, 9.27 pF at the top
   * - L6
     - Mutants that the ports could show survived: the partition's reset
       asserted one edge late, and the ring port's abandoned flag.
     - low
     - The partition's outputs are asserted clear on the first edge of a
       reset, and a ring reset in mid-access with a request at the first
       allowed edge joined the resets run. The first check reads inside the
       design, which sign-off's bench rules refuse, so it runs only in the
       project's own simulations, and the second mutant needs an access longer
       than the ring allows at 150 MHz.
     - ``make sim`` (``resets``) and ``make sim-late-reset``;
       ``tb/README.rst``
   * - L7
     - Records disagreed: the partition's record said the drop at the real
       supply points was never run, and the block came out at 1.63:1 against
       the 1.67 that the flow asks for.
     - low
     - Records brought in line with their runs, and the specification's
       floorplan section explains the ratio.
     - ``runs/signoff_channel.rst``, ``runs/README.rst``

Review of the 165 MHz grade
---------------------------

Release 2.0 runs ``clk_dsp`` at 6.06 ns as a drop-in for release 1.3. G1 to G3 are the
cases that the grade had to meet. F1 to F3 are the findings of a review of release 1.3's grade
record (``runs/grade_165.rst``), and they changed the checks and the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The block model's minimum period for ``clk_dsp`` follows the worst path
       between its registers, 7.258 ns on the trial layout at a898ced (the
       ring port's read mux), so the chip could not time the block at
       6.06 ns.
     - high
     - RTL changes by class, with decodes registered beside their loads and
       Booth products with prefix adders, and a flow set for 6.06 ns.
     - the views check, which fails if the slow model's minimum period
       exceeds 6.06 ns; ``runs/grade_165.rst``, ``runs/grade_rtl.rst``
   * - G2
     - A register added on a path to a port would move that port's cycles,
       and release 2.0 must keep release 1.3's.
     - high
     - No unit whose cycles reach a port gains a cycle. Added registers are
       one-hot copies, registered decodes or enables of their own, loaded on
       an edge that already existed.
     - the locked bench; the cycle-by-cycle port comparisons in
       ``runs/grade_rtl.rst``
   * - G3
     - A bench that counts waits in ``clk_dsp`` cycles can pass at one
       period and miss a fault at another.
     - medium
     - The bench counts waits across the ring in ``clk_ring`` edges and
       checks each count that the specification fixes in ``clk_dsp`` cycles
       at any period.
     - every bench run at 6.667, 6.06 and 5.0 ns (``tb/README.rst``)
   * - F1
     - Flat timing read the nominal extraction at both corners and passed
       layouts that the top's own timing failed (-0.667 ns against
       -1.198 ns at a898ced).
     - high
     - Each corner is timed on its own extraction of both levels, and the
       nominal reading stays as a note.
     - ``checks-flat`` and ``checks-flat-bad``; the flat check fails at
       -1.198 ns on the a898ced trial layout
   * - F2
     - The top's slack at 6.06 ns moved by more than 1 ns with placement
       alone, from -0.015 to -1.198 ns across three layouts.
     - medium
     - Decodes registered next to their loads in the RTL, repair settings
       each with its reason, and placement variants (``PLACE_VARIANT``).
     - the placement record in ``runs/release_2_0.rst``
   * - F3
     - The flow and sign-off read the top's worst path about 0.05 to
       0.07 ns apart, in either direction, so a layout that meets in the
       flow can fail sign-off.
     - medium
     - Setup margins by stage and level, 0.1 to 0.15 ns at the top.
     - the comparison of the flow with sign-off in
       ``runs/release_2_0.rst``

Review of the power recovery
----------------------------

Release 2.1 gives back the power that release 2.0 spent at 150 MHz, on one layout per level
that still signs off at both grades. P1 to P5 are the faults that a review of its plan found,
and R1 to R3 the findings of a review of release 2.0's records and layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The partition's worst path at 6.06 ns, the coefficient RAM's read into its register
       (+0.066 ns), rests on the RAM's clock leading that register by 0.04 ns, while the tree's
       own skew target is 0.1 ns. Release 2.0's tree gave the lower RAM 0.026 ns on placed
       wires.
     - high
     - The tree is built without an early RAM clock, and the RAM's output registers take a
       buf_2 ahead of their clock pins on each leaf net, which makes them 0.08 to 0.17 ns
       later than the RAM. Every stage from the tree on fails when a RAM leads its output
       registers by less than 0.05 ns at the slow corner (0.3 ns for the top's capture RAMs).
     - the ``.budgets`` report of each stage; ``make check-tree-budgets-bad``; the check
       refuses release 2.0's tree (``runs/power_2_1.rst``)
   * - P2
     - A partition's mean clock arrival is the origin of every budget at its pins, so a tree
       that moves it moves every path between the top and the partition.
     - high
     - Cells at the partition's clock root hold its mean within 0.05 ns of release 2.0's at the
       slow corner, and every stage from the tree on fails outside that window. The top's
       repair holds both ends of the split at every partition pin, in both modes and at both
       corners. The block's own mean moved, so its port budgets are set again from it.
     - the ``.budgets`` reports; ``checks-flat`` with the split at both ends, both corners
       and both modes; sign-off's port checks
   * - P3
     - Weaker leaf buffers slow the edge at the flops' clock pins, which raises their internal
       power and their clock-to-output at the slow corner.
     - medium
     - The leaf size was chosen from trial trees read with the workload's activity and the
       slow corner's timing together. The flops' clock-pin power is flat in slew up to
       0.33 ns in the kit's Liberty, and the buf_2 leaves aim at 0.2 ns.
     - the trial table in ``runs/power_2_1.rst``; sign-off's clock slew (107 ps against
       150 ps at the typical corner) and setup at both periods
   * - P4
     - The 165 MHz goals follow from release 2.0's measured ratio between the grades, not from
       a separate budget.
     - low
     - Both grades are signed off on the same layout, and each configuration carries its own
       goal.
     - sign-off at all four configurations
   * - P5
     - The branches under the leaf gates are shut at full load, so a smaller tree there saves
       nothing at the goal and can only cost shift skew and hold.
     - low
     - The gated branches take the same buf_2 leaves, since shift hold and skew allow them.
     - shift hold in sign-off and the flat check; the trunk report's shift skew
   * - R1
     - Release 2.0's layout was a chosen placement seed. The default placement missed the early
       end of the split by 9 ps in shift at 19 ADC pins of partition 2.
     - medium
     - Repair holds both ends at every partition pin (P2), and the release takes the default
       placement.
     - ``checks-flat`` on the default placement and two others (``runs/power_2_1.rst``)
   * - R2
     - ``runs/trunk_report.txt`` was release 1.1's report, while release 2.0's records cited
       other figures.
     - low
     - ``make trunk-record`` writes the report of record with its commit and layout digests.
     - ``runs/trunk_report.txt``
   * - R3
     - The clock tree was never planned for power: 239 buf_8 and 54 buf_16 drove 1,492 flops
       and drew 6.4 mW of the partition's 36.5 mW.
     - high
     - buf_2 leaves aiming at 0.2 ns, chosen from trial trees.
     - sign-off's power at all four configurations; ``runs/power_2_0.rst`` and
       ``runs/power_2_1.rst``

Review of release 2.1
---------------------

Release 2.1's layout, flow and bench were read again after its release. Release 2.2 changes no
layout, so the findings that need one are planned for the next layout change and listed as open.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The strip's tree balances the top's registers against the partitions' latest clock tree
       path. Twelve RAM output registers delayed by 0.1 ns inside the partition moved the whole
       block's clock latency by 0.15 to 0.26 ns (channel 0's mean from the block's clock port went
       from 2.233 to 2.397 ns at the slow corner in func), and with it the origin of every port
       budget, while the partitions' own mean stayed within its window.
     - medium
     - None for the base top. Release 3.1 lays the base top out again only to extract with the
       kit's cut resistances and keeps its tree settings. The deep top balances its strip against
       the partitions' mean and holds the block's mean in a stated window. Listed as open in the
       README.
     - none yet; the trunk report of record gives the means (``runs/trunk_report.txt``)
   * - W2
     - Flat timing reads +0.007 ns of shift hold at the fast corner from ``scan_in[16]`` into a
       strip register, and the top's own sign-off +0.089 ns. Both count the ports from a mean
       clock arrival, but the flat mean includes the partitions' registers.
     - medium
     - ``doc/integration.rst`` states that the chip times the block from its models, which count
       from the edge at the block's clock pin, and gives each scan input's hold there at the fast
       corner (1.238 ns for ``scan_in[16]``).
     - the fast model of the hand-off; ``checks-flat`` in shift
   * - W3
     - The README gave the partition's utilization as 58.4% by the floorplan check's own count,
       while the placer reports 65% on the same layout, and the check accepts 47 to 64%.
     - low
     - The specification names the count that the outline was sized with and derives the check's
       window from it. The README gives both figures, each with its count.
     - the floorplan check in CI; ``runs/slew_2_1.rst`` (both counts on the routed partition)
   * - W4
     - Mutants survived the locked bench at both levels: top 0, 17, 95, 103 and 107, partition 8,
       12, 13 and 95.
     - medium
     - The bench was unlocked. Two new phases catch top 0 and 17 (``calib`` and ``resets``), and
       proofs at the unit's ports under the specification's port rules cover top 95, 103 and 107
       and partition 12 in func mode. Partition 95 shows within the partition's port rules, which
       give no spacing of reloads, and 8 and 13 show only inside the design, so all three stay
       listed with their reasons.
     - sign-off's mutant check at both levels (top 30/30 and 17/20); ``make mutant-proofs`` and
       ``make mutant-proofs-bad``; ``make sim-late-reset`` (``runs/bench_2_2.rst``)
   * - W5
     - ``flow/eco.tcl`` set the top's partition budgets and wrote its before-report on an
       extraction that the timer never read. On the routed top it saw 0.425 ns of hold misses that
       were not there and repaired the top into -0.386 ns of setup.
     - high
     - One procedure, ``extract_for_timing``, writes and reads back every extraction that a stage
       times on, before any budget rests on it.
     - CI's repair ECO on the routed top; ``runs/flow_code_2_2.rst``
   * - W6
     - The parse of a pin's clock arrival was written three times, at 4 and 6 digits, and the
       partition budgets ran one path search per pin.
     - low
     - One ``clock_arrival`` procedure, one path search over all partition pins, the partitions'
       clock times once per stage. Every routed DEF and netlist is release 2.1's.
     - ``make flow`` from an empty folder against release 2.1's digests
       (``runs/flow_code_2_2.rst``); CI's routed DEFs
   * - W7
     - The partition's design repair keeps 10% of the kit's 2.5 ns slew limit in hand, on the
       ground that its worst stages stayed under 0.35 ns. Its worst setup path at 150 MHz runs
       through an inv_1 that drives 176 fF with a 1.107 ns edge, and 46 of its nets and 80 of the
       top's are over 1.0 ns at the slow corner.
     - medium
     - None at the partition and the base top, whose layouts in release 3.1 keep their repair
       settings. The specification sets 0.75 ns of data slew at the slow corner for design repair,
       which the deep top holds, and the README lists it as open.
     - ``make slew-report`` (``runs/slew_2_1.rst``)
   * - W8
     - With ``clk_dsp`` stopped through a whole ring reset, the ``clk_dsp`` side never samples
       the ring side's request low. A request that follows while a dropped coefficient access is
       still open is taken as the old one and answered with the dropped access's result (``OK
       00`` for a read of ID, in a trial run of the testbench).
     - medium
     - None in release 2.2, whose RTL and layout stay. The specification asks the chip for at
       least one rising edge of ``clk_dsp`` while ``rst_ring_n`` is asserted, and the integration
       notes repeat it. A later RTL change can let the ring side mark each request, so that the
       ``clk_dsp`` side tells a new one from a held one.
     - ``test=resets``: its last phase, with one ``clk_dsp`` edge inside the reset, the least that
       the rule allows

Review of the deep-capture top
------------------------------

Release 3.0 adds the top ``mwanza_iqc_deep`` with 512-word capture RAMs, on release 2.1's partition
and beside an unchanged base top. The review took the requirements and the whole design with the
deep top as its subject, and checked its figures against the kit's SRAM Liberty, LEF, datasheet and
behavioural model and against the built base.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The base's capture output registers sit behind leaf gates that also open while the reset
       is asserted. On the deep top, a read at edge k followed by ``rst_dsp_n`` falling before
       edge k+1 would load the register at k+1, while the 512x32 RAM's output is still moving
       (6.27 to 6.69 ns from the clock at the slow corner). The multicycle hides that load from
       timing, and the two-cycle rule forbids it.
     - medium
     - On the deep top the output registers' gates open on the read alone. The registers have
       no reset, and a reset during a read drops it. The base keeps its gates as they are.
     - the testbench's ``resets`` phase with ``rst_dsp_n`` asserted one cycle after a stream
       read and one cycle after a ring read of a capture word, and the access assertion in
       ``capture.sv`` on every capture RAM. Every run passes on the deep top at 6.667, 6.06 and
       5.0 ns, and ``make sim-reset-gate`` (in CI) shows the assertion stop the ``resets`` run on
       a copy whose gates also open in reset.
   * - D2
     - A generate block that picks the RAM macro in the shared RTL adds a scope to every base
       RAM instance (``u_capture.u_ram_raw0.u_macro``). The base's netlist and DEF would then
       differ from release 2.1's, and the flow's ``u_capture.u_ram_*`` settings for the early
       clock and the lead would match nothing.
     - medium
     - The depth is a parameter for widths and counts only. Each top takes its capture RAM
       wrapper by its file list, one module ``iqc_capture_ram`` with the instance ``u_macro``.
     - ``make check-base-digests`` in CI, which holds the base top's synthesized netlist to its
       digest, unchanged since release 2.1, and the routed files to release 3.1's, and is seen to
       refuse a DEF one byte longer. It passes with the deep top in place.
   * - D3
     - The RAM origins snap to rows. With the base's setting of 7.56 um for the band over the
       pair, the floorplan gives 45.36 um under the pair in 129 strip rows, below the 48.66 um
       minimum, in the bands where Metal5 reached 99% in the base. Keeping 7.56 um takes 130 rows
       and breaks the area limit.
     - medium
     - The band over the pair is 5.22 um, which gives 49.14 and 50.58 um pin bands in 129 rows.
       The floorplan check fails when a pin band is under 48.66 um.
     - the floorplan check on the deep top (49.14 and 50.58 um), ``make
       check-floorplan-deep-bad`` (refuses 45.36 um), and no overflow in the deep top's global
       route (``runs/deep_layout_1.rst``).
   * - D4
     - ``make slew-report`` reads our timer, which read 1.029 ns on a net of the base top where
       sign-off read 2.447 ns, so a 0.75 ns target held on the flow's reading can pass with nets
       far over it.
     - low
     - The deep top's functional SDC sets 0.75 ns with ``set_max_transition``, so sign-off's
       electrical check holds it on sign-off's own extraction. The slew report gives both
       readings, and the cause of a difference is found.
     - sign-off's electrical check on the deep top at both grades (worst pin 0.564 ns on the
       layout of ``runs/kit_cuts.rst``), and ``make slew-report-deep``. The two causes of a
       difference, the platform's via resistance and nets held by case analysis, are in
       ``runs/deep_layout_1.rst``. Every level now extracts with the kit's cut resistances
       (``runs/kit_cuts.rst``).
   * - D5
     - The RAMs were taken to stand in R0 or MX only, but the kit's LEF declares ``SYMMETRY X Y
       R90``. Pairs rotated side by side could need about 113 to 116 strip rows (4.71 to
       4.74 mm2, 1.55:1). The deep top's 1.50:1 also departed from the requirements' 1.7:1
       without a word.
     - low
     - Rotated pairs are tried against stacked pairs at global route. The area limit is the
       stacked outline as a ceiling (4,873,500 um2), and the specification gives the departure
       from 1.7:1 with its reason.
     - the floorplan trial's run record, ``runs/deep_floorplan_trial.rst``: side by side needed
       119 rows (4.771 mm2) and missed hold at global route, so the stacked pairs are kept.

The review found no fault in the RAM's access time and area, the stack, row and die arithmetic,
the setup multicycle with hold at the launching edge (the fast corner's clock to output is at least
1.86 ns), the ring reads of capture words (refused with BUSY during a run, so they never meet the
stream), full-load and idle power (the capture gate stays shut at full load), about 4.1 ns of shift
insertion and 1.75 ns of gate enable slack with the partitions 143.64 um further from the root, and
CI time near 29 minutes with the deep top added.

The deep top also takes the fixes of W1 and W7, which the base top and the partition do not. Its
strip is balanced against the partitions' mean clock arrival, with the block mean held in a window
of 0.05 ns, and design repair in its strip holds 0.75 ns of data slew at the slow corner.
