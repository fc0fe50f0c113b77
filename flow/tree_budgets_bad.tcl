# The tree's budget check on a level's tree, with a RAM lead and a mean reference that the tree
# cannot meet: both must be refused.

source flow/load.tcl
read_db $results/4_1_cts.odb
set ::clock_tree_built 1
set repair_stage 1
source flow/constraints.tcl
source flow/tree_budgets.tcl
estimate_parasitics -placement
set results $::env(BAD_RESULTS)
file mkdir $results/reports

# a lead of half a period on every RAM
set level_ram_clock_lead $ram_clock_lead
set ram_clock_lead {* 3.0}
if {![catch {check_tree_budgets 4_1_cts} message]} { error "tree budgets: a RAM lead of 3 ns passed" }
if {![string match "*leads its output registers by*planned 3.000*" $message]} { error "tree budgets: wrong refusal: $message" }
puts "refused: $message"

# a reference 0.1 ns past the window, of the level's registers or of the whole block
set ram_clock_lead $level_ram_clock_lead
if {$mean_arrival_of eq "block"} {
    set mean [lindex [block_mean_arrival [lindex $corners 0]] 0]
} else {
    set mean [mean_clock_arrival clk_dsp [lindex $corners 0]]
}
dict set mean_arrival_reference 4_1_cts [expr {$mean + $mean_arrival_window + 0.1}]
if {![catch {check_tree_budgets 4_1_cts} message]} { error "tree budgets: a mean 0.15 ns off its reference passed" }
if {![string match "*mean clock arrival*off its reference*" $message]} { error "tree budgets: wrong refusal: $message" }
puts "refused: $message"
