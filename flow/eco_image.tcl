# Picture of an ECO's area: the nets that the ECO routed and the spares that it used, highlighted
# over the level's cells. Selection needs the viewer's GUI, so the script ends the session itself.

set platform $::env(PLATFORM_DIR)
source flow/block.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$ram_master.lef
if {[info exists ::env(PARTITION_LEF)] && [file exists $::env(PARTITION_LEF)]} { read_lef $::env(PARTITION_LEF) }
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed nets and used spares, as the ECO stage listed them
# Names are split on blanks rather than read as Tcl lists, which would drop the escapes of bus
# brackets in them.
set nets {}
set summary [open $::env(ECO_REPORT).summary r]
while {[gets $summary line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "net"} { lappend nets [$block findNet [lindex $fields 1]] }
}
close $summary
set spares {}
set table [open $::env(ECO_REPORT).spares r]
gets $table
while {[gets $table line] >= 0} {
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    if {$name ne ""} { lappend spares [$block findInst $name] }
}
close $table

# area: the cells on the routed nets and the spares, 20 um around them, unless IMAGE_AREA is given
set cells $spares
foreach net $nets {
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] { lappend cells [$iterm getInst] }
}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    set area $::env(IMAGE_AREA)
} else {
    set die [$block getDieArea]
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    foreach inst $cells {
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set margin [expr {20 * $dbu}]
    set area [list [expr {max([$die xMin], $x0 - $margin) / double($dbu)}] [expr {max([$die yMin], $y0 - $margin) / double($dbu)}] \
        [expr {min([$die xMax], $x1 + $margin) / double($dbu)}] [expr {min([$die yMax], $y1 + $margin) / double($dbu)}]]
}
puts "eco image: [llength $nets] nets, [llength $spares] spares, area $area um"

# The selection takes glob patterns, so the names' own brackets and backslashes are escaped.
proc literal {name} {
    return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}
foreach net $nets {
    if {$net ne "NULL"} { select -type Net -name [literal [$net getName]] -highlight 0 }
}
foreach inst $spares {
    if {$inst ne "NULL"} { select -type Inst -name [literal [$inst getName]] -highlight 1 }
}

save_image -area $area -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(IMAGE_PNG)
exit
