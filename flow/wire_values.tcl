# Wire and cut values of every stage

# The platform's RC settings give Via1 to TopVia2 a tenth of the kit's resistance, and the database
# keeps what set_layer_rc gives, which extraction then reads. Every stage puts the technology LEF's
# cut resistances back after them, and stops where the database holds others.
proc technology_cut_resistances {lef} {
    set resistances [dict create]
    set layer ""
    set cut 0
    set file [open $lef]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        }
    }
    close $file
    if {[dict size $resistances] == 0} { error "no cut resistance in $lef" }
    return $resistances
}

proc check_cut_resistances {} {
    set technology_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    set tech [ord::get_db_tech]
    set wrong {}
    dict for {layer ohms} [technology_cut_resistances $technology_lef] {
        set held [[$tech findLayer $layer] getResistance]
        if {abs($held - $ohms) > 1e-6 * $ohms} {
            lappend wrong "$layer $held ohm against $ohms"
        }
    }
    if {[llength $wrong]} {
        error "cut resistances: the database differs from the technology LEF: [join $wrong {, }]"
    }
}

proc set_wire_values {} {
    set platform $::env(PLATFORM_DIR)
    uplevel #0 [list source $platform/setRC.tcl]
    dict for {layer ohms} [technology_cut_resistances $platform/lef/sg13g2_tech.lef] {
        set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
    }
    check_cut_resistances
}
