# Constraints of one mode, wire values and the layout's own hold margin at the RAMs

set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
read_sdc constraints/$level/$mode.sdc
source $platform/setRC.tcl
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# RAM hold
# Layout repairs hold into the RAMs against a larger uncertainty than the SDC's. The RAM's hold
# tables at the slow corner are steep in the clock's slew, and extraction moves its clock pin
# more than a flop's.
set ram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical * -filter "ref_name == $ram_master"] -filter "name == A_CLK"]
if {[llength $ram_clock_pins] > 0} {
    set_clock_uncertainty -hold $ram_hold_uncertainty $ram_clock_pins
}
