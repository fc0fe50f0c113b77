# mwanza_iqc_deep, functional mode

# The base top's clocks, boundary, port budgets and exceptions hold unchanged.
source constraints/mwanza_iqc/func.sdc

# capture RAM reads
# The 512 x 32 RAM takes 6.27 to 6.69 ns from clock to output at the slow corner, more than a
# period, so every read takes two cycles. The RAM takes no access in the cycle after a read, and its
# output registers load only at the second edge, which the access-rule assertion in
# rtl/top/capture.sv checks on every capture RAM in every simulation. Setup is therefore checked at
# the second edge, and hold stays at the launching edge.
set capture_rams [get_cells u_capture.u_ram_*.u_macro]
set capture_registers [get_cells u_capture.g_held*]
set_multicycle_path -setup 2 -from $capture_rams -to $capture_registers
set_multicycle_path -hold 1 -from $capture_rams -to $capture_registers

# data slews
# Every pin is held to 0.75 ns, so sign-off's electrical check holds the strip's data slews on its
# own extraction, pins driven from a partition's outputs included. The clock tree's edges are far
# sharper already.
set_max_transition 0.75 [current_design]
