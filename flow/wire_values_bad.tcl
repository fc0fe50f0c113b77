# The cut check on the platform's RC settings alone, the flow's setting before the technology
# LEF's cut resistances were put back: it must stop the stage.

source flow/load.tcl
source $platform/setRC.tcl
if {![catch {check_cut_resistances} message]} { error "cut resistances: the platform's settings passed" }
if {![string match "*Via1 2.0 ohm against 20*" $message]} { error "cut resistances: wrong refusal: $message" }
puts "refused: $message"
