# Libraries, views and settings of one level, for every layout stage

set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
source flow/block.tcl
source flow/$level/config.tcl

# Liberty of one corner
# Timing views are written one corner a session, so a stage loads the slow corner unless told.
set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set ram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${ram_master}_$ram_corner.lib

# physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$ram_master.lef

# hardened partition
if {$level eq "mwanza_iqc"} {
    set partition_views $::env(PARTITION_RESULTS)
    read_lef $partition_views/iqc_channel.lef
    read_liberty $partition_views/iqc_channel_$corner.lib
}
