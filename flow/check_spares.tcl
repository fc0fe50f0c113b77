# Pin access of every spare cell on a routed level (flow/spare_access.tcl)

source flow/load.tcl
set layout $::env(SPARE_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
source flow/spare_access.tcl

set cells [spare_cells]
access_index $cells

# every signal pin of every spare cell and tie
set rows {}
set spares 0
set ties 0
set clusters {}
foreach inst $cells {
    set tie [spare_is_tie $inst]
    if {$tie} { incr ties } else { incr spares }
    lappend clusters [lindex [split [$inst getName] _] 1]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [spare_pin_access $iterm] open positions
        lappend rows [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName] \
            [string tolower [$iterm getIoType]] $open $positions $tie]
    }
}
set rows [lsort -integer -index 3 [lsort -index 0 $rows]]

set pins 0
set shut {}
set tie_pins 0
set tie_shut {}
foreach row $rows {
    lassign $row name master direction open positions tie
    if {$tie} {
        incr tie_pins
        if {$open == 0} { lappend tie_shut $name }
    } else {
        incr pins
        if {$open == 0} { lappend shut $row }
    }
}

set report [open $::env(SPARE_REPORT) w]
puts $report [format "%-24s %-18s %-7s %5s %9s" pin master dir open positions]
foreach row $rows {
    lassign $row name master direction open positions tie
    puts $report [format "%-24s %-18s %-7s %5d %9d%s" $name $master $direction $open $positions [expr {$tie ? "  tie" : ""}]]
}
close $report

puts "spares: $::env(LEVEL), $layout"
puts [format "spares: cells %d, clusters %d, signal pins %d, without access %d" \
    $spares [llength [lsort -unique $clusters]] $pins [llength $shut]]
puts [format "spares: tie cells %d, output pins %d, without access %d (reported only, their nets are routed)" \
    $ties $tie_pins [llength $tie_shut]]
puts "spares: fewest open via positions (open of all)"
set listed 0
foreach row $rows {
    lassign $row name master direction open positions tie
    if {$tie} continue
    puts [format "  %-24s %-18s %-7s %d of %d" $name $master $direction $open $positions]
    if {[incr listed] == 8} break
}
foreach row $shut {
    lassign $row name master direction
    puts "FAIL: $name ($master $direction) has no via position clear of other nets"
}
if {$spares == 0} {
    puts "FAIL: $layout holds no spare cell"
    exit 1
}
puts "spares: $::env(LEVEL): [expr {[llength $shut] ? "spare pins without access" : "every spare pin has access"}]"
exit [expr {[llength $shut] > 0}]
