# Libraries, views and settings of one level, for every layout stage

set level $::env(LEVEL)
# The block tops, base and deep-capture, hold the four partitions.
set block_top [expr {$level in {mwanza_iqc mwanza_iqc_deep}}]
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
source flow/block.tcl
source flow/$level/config.tcl

# Liberty by corner
# Timing views are written one corner a session, and a stage loads the slow corner unless told.
# Repair after the clock tree loads the slow and fast corners together (CORNERS).
set corners slow
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
}
set corner [lindex $corners 0]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set ram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner_option {}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach name $corners {
    if {[llength $corners] > 1} { set corner_option [list -corner $name] }
    read_liberty {*}$corner_option $platform/lib/sg13g2_stdcell_[dict get $cell_corners $name].lib
    read_liberty {*}$corner_option $sram_dir/lib/${ram_master}_[dict get $ram_corners $name].lib
    if {$block_top} {
        read_liberty {*}$corner_option $::env(PARTITION_RESULTS)/iqc_channel_$name.lib
    }
}

# physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$ram_master.lef

# hardened partition
if {$block_top} {
    read_lef $::env(PARTITION_RESULTS)/iqc_channel.lef
}

# wire and cut values
source flow/wire_values.tcl

# steps that take the layout tool's own commands
source $::env(LAYOUT_HOOKS)
