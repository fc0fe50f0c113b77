# Scan flops in place of every flop, with the scan enable joined

source flow/load.tcl
read_db $results/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# swap
# The kit's scan flop has the pins of the plain one plus SCD and SCE, so odb cannot swap the master
# in place. Each flop is rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_masters $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $plain]] $name]
    if {$region ne "NULL"} { $region addInst $scan }
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# every flop is a scan flop
set scan_names [dict values $scan_masters]
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_masters $master]} { incr plain }
    if {$master in $scan_names} { incr scan }
}
puts "scan swap: $swapped flops swapped, $scan scan flops, $plain plain flops left"
if {$plain > 0} { error "$plain flops have no scan master" }

write_db $results/2_2_scan.odb
write_def $results/2_2_scan.def
