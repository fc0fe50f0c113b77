# Block-wide outline and cell settings shared by both levels

# outline
# Four partitions in a row under the top strip, with the channels and the die margin around them,
# give the block its 1.67:1 outline.
set block_ratio 1.67
set channel_width 25.0
set die_margin 20.0
set strip_height 360.0

# grids of the kit
set site_width 0.48
set row_height 3.78
set track_pitch_y 0.42

# memories
set ram_master RM_IHPSG13_1P_256x32_c2_bm_bist

# scan flops
set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# synchronizer first stages, by register name, which no scan chain may end on
set sync_first_stage {(^|\.)stage1(\$|\[|$)}

# spare cells
# Clusters of spare gates and a scan flop, about 1% of a level's cells, stand on a grid over the
# logic at least 10 um from any macro.
set spare_share 0.01
set spare_clearance 10.0

# Besides the grid, each register group that a functional ECO is likely to touch gets clusters of
# its own, so that every register of the group has one within spare_reach. They come on top of the
# grid's share. Each level names its
# groups in spare_groups, as a name and a list of patterns on register names, where a pattern that
# starts with ! takes registers out of the group.
set spare_reach 100.0

# buffers that may stand on a port net, and are kept there once placed
set port_buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# clock tree and repair defaults, which a level's config may change
# A level's mean clock arrival is that of its own registers, unless it is a block top whose
# mean_arrival_of is block (flow/tree_budgets.tcl). Only such a top balances its registers against
# the partitions' mean. Design repair keeps the SDC's slew limits unless repair_max_slew is set.
set mean_arrival_of registers
set repair_max_slew {}

# A block top's budget at the partitions' pins (flow/constraints.tcl) ends half a period after each
# partition's mean, less partition_input_margin, in ns, where a level sets one.
set partition_input_margin 0.0

# The test_mode feed's nets are kept from repair after placement, and its cells only where a level
# asks for it (flow/legalize.tcl).
set keep_test_feed_cells 0

# cells that layout may not add
# Repair takes no x1 buffer. At 6.06 ns the wire-length repeaters and timing repair's buffers were
# buf_1 cells on 400 um of placed wire, which the routes stretched to slews of 1.2 to 1.8 ns: half
# of the top's drivers above 1 ns after routing.
set layout_dont_use {
    sg13g2_buf_1
    sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sighold
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*
}
