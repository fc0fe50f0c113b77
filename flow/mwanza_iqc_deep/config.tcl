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

# RAM clocks
# A capture RAM read takes two cycles here, so the RAM clocks are balanced with their output
# registers rather than early, and the paths into the RAMs get the whole period. Every stage from the
# tree on fails when a RAM's clock comes more than the tree's skew target after its registers'.
set ram_clock_early {}
set ram_clock_lead {u_capture.u_ram_* -0.15}
