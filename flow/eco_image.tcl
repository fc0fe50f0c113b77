# Picture of an ECO's area: the nets that the ECO routed and its spare clusters, highlighted over the
# level's cells. Selection needs the viewer's GUI, so the script ends the session itself.

set platform $::env(PLATFORM_DIR)
source flow/block.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$ram_master.lef
read_def $::env(IMAGE_DEF)

# the routed nets, as the ECO stage listed them
set summary [open $::env(ECO_SUMMARY) r]
while {[gets $summary line] >= 0} {
    if {[lindex $line 0] eq "net"} {
        select -type Net -name [lindex $line 1] -highlight 0
    }
}
close $summary
foreach pattern {spare_22_* spare_23_* spare_24_* spare_19_*} {
    select -type Inst -name $pattern -highlight 1
}

save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(IMAGE_PNG)
exit
