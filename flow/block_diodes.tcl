# Antenna diodes at the hardened partitions' pins
# The partition's abstract gives each pin's gate area, but not the metal of the stub inside the
# partition, so every net into a partition gets a diode beside its pin, and every cell input that a
# partition drives gets one beside that cell. The nets into the partition are then kept from
# repair, because a hold buffer put in between would leave the diode on a net that no longer reaches
# the pin. A buffer before a load that the partition drives is harmless, since the diode stays on
# the partition's net and the buffer's own output guards the load.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]

# Diode names keep to letters, digits and underscores: a bracket in an instance name reads
# differently in the netlist and in the parasitics, and leaves the net unannotated.
proc add_diode {name net x y} {
    global block diode_master count
    set diode [odb::dbInst_create $block $diode_master "[regsub -all {[^A-Za-z0-9_]+} $name _]_$count"]
    # The test_mode feed is kept from repair since placement, which also bars a new connection.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set count 0
set guarded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "iqc_channel"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode "diode_[$inst getName]_$pin_name" $net [$box xMin] [$box yMin]
            lappend guarded $net
            incr count
        } else {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                set location [[$load getInst] getLocation]
                add_diode "diode_[[$load getInst] getName]_[[$load getMTerm] getName]" $net {*}$location
                incr count
            }
        }
    }
}
foreach net [lsort -unique $guarded] { $net setDoNotTouch 1 }
puts "partition pins: $count antenna diodes"
global_connect
detailed_placement
