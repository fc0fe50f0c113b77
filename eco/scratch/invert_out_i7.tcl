# Scratch change for CI: out_i[7] loads ~result_i[7] while valid
# The output register's bit loads through a gate of valid and result_i[7]. The nearest free inverter
# goes between result_i[7] and that gate's input.

set eco_top_layer Metal4

set bit {u_wl_fir.result_i[7]}
set bit_net [$block findNet $bit]
if {$bit_net eq "NULL"} { error "eco: no net $bit" }
set flop [$block findInst {u_wl_fir.out_i[7]$_DFF_PN0_}]
if {$flop eq "NULL"} { error "eco: no output register out_i\[7\]" }
set gate [[[[$flop findITerm D] getNet] getFirstOutput] getInst]

set pin ""
foreach iterm [$gate getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq $bit_net} {
        set pin [[$iterm getMTerm] getName]
    }
}
if {$pin eq ""} { error "eco: [$gate getName] takes no input from $bit" }

set spare [eco_free_spare sg13g2_inv_1 [$gate getName]]
eco_spare $spare sg13g2_inv_1 "NOT of result_i\[7\]" [list A $bit Y eco_scratch_bit7_n]
eco_load [$gate getName] $pin $bit eco_scratch_bit7_n
