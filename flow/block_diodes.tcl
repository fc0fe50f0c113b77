# Antenna diodes at the hardened partitions' pins
# The partition's abstract carries no antenna values, so the router cannot see how much gate or
# metal lies behind a pin. Every net into a partition gets a diode beside its pin, and every cell
# input that a partition drives gets one beside that cell.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]

# Diode names keep to letters, digits and underscores: a bracket in an instance name reads
# differently in the netlist and in the parasitics, and leaves the net unannotated.
proc add_diode {name net x y} {
    global block diode_master count
    set diode [odb::dbInst_create $block $diode_master "[regsub -all {[^A-Za-z0-9_]+} $name _]_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "iqc_channel"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode "diode_[$inst getName]_$pin_name" $net [$box xMin] [$box yMin]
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
puts "partition pins: $count antenna diodes"
global_connect
detailed_placement
