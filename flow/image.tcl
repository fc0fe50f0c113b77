# Picture of a level from its DEF, without the supply grid

set platform $::env(PLATFORM_DIR)
source flow/block.tcl
source flow/$::env(LEVEL)/config.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$ram_master.lef
if {[info exists ::env(PARTITION_LEF)]} { read_lef $::env(PARTITION_LEF) }
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
