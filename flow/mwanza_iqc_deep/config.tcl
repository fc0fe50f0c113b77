# mwanza_iqc_deep settings by stage: the base top's, and what differs

source flow/mwanza_iqc/config.tcl

# capture RAMs
set ram_master RM_IHPSG13_1P_512x32_c2_bm_bist

# floorplan
# A stacked pair of 512 x 32 RAMs is 382.68 um tall. The RAM origins snap to rows, so the band over
# the pair, which no pin faces, takes what is left: at 5.22 um, a little more than the RAM's halo,
# the strip of 129 rows leaves 49.14 um under each pair and 50.58 um between its RAMs. The base's
# 7.56 um would leave 45.36 um under the pair, below the 48.66 um that the pin bands need.
set frozen_strip 487.62
set over_band 5.22

# Side by side (make DEEP_PAIRS=side), the trial's arrangement, each pair stands turned a quarter
# over a shared pin band of twice the band minimum. The pair needs 113 rows, but the strip's cells
# need 442.93 um at its utilization, and 114 rows placed them at 67.9%, so the strip takes 119 rows.
# With the RAMs a row over the strip's bottom the global route overflowed under them, four rows up
# it did not.
if {[info exists ::env(DEEP_PAIRS)]} {
    set pair_arrangement $::env(DEEP_PAIRS)
    if {$pair_arrangement eq "side"} {
        set frozen_strip 449.82
        set side_under_band 15.12
    }
}

# placement
# The tree stage's timing repair sized a buffer of the test_mode feed down from buf_4 to buf_2,
# since test_mode shows no edge under case analysis, which left 210 fF on it and a 0.717 ns edge in
# sign-off's reading. The feed's cells keep their placed sizes.
set keep_test_feed_cells 1

# partition pins
# Flat timing counts the ports from a register near the whole block's mean and reads each
# partition's mean from its own registers. On the first routed layout it put the ADC paths 0.065 ns
# nearer their half period than the flow's budget did: the ports' late arrival 0.095 ns later and
# the partitions' means 0.03 ns later. The top's registers stand level with the partitions' here,
# not 0.3 ns after them as in the base, so the ports' reference comes early against the partitions'
# hold arcs, and hold repair padded the ADC feeds by 0.44 ns, up to the budget and 0.037 ns past
# the half period in flat timing. The budget ends 0.2 ns before the half period, which bounds that
# padding. With 0.1 ns, the layout on the kit's cut resistances put channel 3's ADC pins 0.037 ns
# past the half period in flat timing at 6.06 ns.
set partition_input_margin 0.2

# Design repair holds 0.6 ns on every pin, under the SDC's 0.75 ns, since the top's edges grew by up
# to 60% from the placement's estimate to extraction in release 2.1.
set repair_max_slew 0.6

# clock tree
# The top's registers are balanced against each partition's mean clock arrival, the origin of its
# port budgets, rather than against the latest clock tree path of its timing view, so that a change
# to one of a partition's leaves does not move the block. Extraction puts the top's registers 0.10
# to 0.14 ns later than the placement's estimate does, and the partitions' within 0.02 ns, so the tree
# aims the top's mean 0.13 ns before the partitions'.
set mean_arrival_of block
set partition_balance_aim -0.13
set partition_balance_tolerance 0.03
set partition_balance_rounds 4

# The block's mean clock arrival from the clk_dsp port in func at the slow corner is 2.370 ns on the
# extracted layout, and each stage from the tree on holds it within 0.05 ns of its own reading of
# that layout, on the placement's estimate and on the global routes.
set mean_arrival_reference {4_1_cts 2.367 5_1_grt 2.352 6_1_final 2.370}

# The balanced tree's absolute arrival moves by 0.1 ns from one build to the next, so the root takes
# delay cells until the block mean is within 0.02 ns of the reference, as on the partition.
set tree_root_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set tree_root_delay_tolerance 0.02

# RAM clocks
# A capture RAM read takes two cycles here, so the RAM clocks get no planned lead over their output
# registers, and the paths into the RAMs keep the period less the tree's skew. Routed, the RAM clocks
# come 0.11 to 0.19 ns before their registers, which sit behind leaf gates, and the paths into the
# RAMs keep 2 ns. A RAM clock that comes after its output registers costs the read only what it
# lags, out of over 4 ns in hand, so every stage from the tree on fails only when it lags them by
# more than 0.3 ns.
set ram_clock_early {}
set ram_clock_lead {u_capture.u_ram_* -0.3}
