# Symmetric output clamp on the partition's spare cells
# Bit 0 of each output register takes r[0] | (r[13] & ~|r[12:1]) of its result register r, which
# turns -8192 (14'h2000) into -8191 and leaves every other code as it is. The twelve-bit OR is a
# NOR2-NAND2 tree, with each o21ai as a NOR2 (B1 held high), each mux2 as an OR2 (S and A1 on one
# net) and an a21o as an OR2 (A2 held high). The output pins of spare_22_4, spare_22_8 and
# spare_24_7 are shut in by release 1.1's wiring, so the I output's r[6:5] pair takes an a21o and
# an inverter instead of an o21ai, and Q's last gate stands in cluster 19.

# New wires stay below Metal5, so Metal5 and TopMetal1 keep release 1.1's wiring and grid.
set eco_top_layer Metal4

# I output, spare clusters 22 and 23
set r u_wl_fir.result_i
set n eco_sym_i
eco_spare spare_22_2 sg13g2_nor2_1 "NOR of r\[1\], r\[2\]" [list A $r\[1\] B $r\[2\] Y ${n}_zero_1_2]
eco_spare spare_22_3 sg13g2_nor2_1 "NOR of r\[3\], r\[4\]" [list A $r\[3\] B $r\[4\] Y ${n}_zero_3_4]
eco_spare spare_23_7 sg13g2_a21o_1 "OR of r\[5\], r\[6\]" [list A1 $r\[5\] A2 tie_high B1 $r\[6\] X ${n}_any_5_6]
eco_spare spare_23_4 sg13g2_inv_1 "NOR of r\[5\], r\[6\]" [list A ${n}_any_5_6 Y ${n}_zero_5_6]
eco_spare spare_23_2 sg13g2_nor2_1 "NOR of r\[7\], r\[8\]" [list A $r\[7\] B $r\[8\] Y ${n}_zero_7_8]
eco_spare spare_23_3 sg13g2_nor2_1 "NOR of r\[9\], r\[10\]" [list A $r\[9\] B $r\[10\] Y ${n}_zero_9_10]
eco_spare spare_23_8 sg13g2_o21ai_1 "NOR of r\[11\], r\[12\]" [list A1 $r\[11\] A2 $r\[12\] B1 tie_high Y ${n}_zero_11_12]
eco_spare spare_22_0 sg13g2_nand2_1 "OR of r\[4:1\]" [list A ${n}_zero_1_2 B ${n}_zero_3_4 Y ${n}_any_1_4]
eco_spare spare_23_0 sg13g2_nand2_1 "OR of r\[10:7\]" [list A ${n}_zero_7_8 B ${n}_zero_9_10 Y ${n}_any_7_10]
eco_spare spare_23_1 sg13g2_nand2_1 "OR of r\[6:5\], r\[12:11\]" [list A ${n}_zero_5_6 B ${n}_zero_11_12 Y ${n}_any_5_6_11_12]
eco_spare spare_23_6 sg13g2_mux2_1 "OR of r\[12:5\]" [list S ${n}_any_7_10 A1 ${n}_any_7_10 A0 ${n}_any_5_6_11_12 X ${n}_any_5_12]
eco_spare spare_22_6 sg13g2_mux2_1 "OR of r\[12:1\]" [list S ${n}_any_1_4 A1 ${n}_any_1_4 A0 ${n}_any_5_12 X ${n}_any_1_12]
eco_spare spare_22_5 sg13g2_inv_1 "r\[12:1\] all 0" [list A ${n}_any_1_12 Y ${n}_zero_1_12]
eco_spare spare_22_7 sg13g2_a21o_1 "r\[0\] | (r\[13\] & r\[12:1\] all 0)" [list A1 $r\[13\] A2 ${n}_zero_1_12 B1 $r\[0\] X ${n}_bit0]

# Q output, spare clusters 24 and 19
set r u_wl_fir.result_q
set n eco_sym_q
eco_spare spare_24_2 sg13g2_nor2_1 "NOR of r\[1\], r\[2\]" [list A $r\[1\] B $r\[2\] Y ${n}_zero_1_2]
eco_spare spare_24_3 sg13g2_nor2_1 "NOR of r\[3\], r\[4\]" [list A $r\[3\] B $r\[4\] Y ${n}_zero_3_4]
eco_spare spare_24_8 sg13g2_o21ai_1 "NOR of r\[5\], r\[6\]" [list A1 $r\[5\] A2 $r\[6\] B1 tie_high Y ${n}_zero_5_6]
eco_spare spare_19_2 sg13g2_nor2_1 "NOR of r\[7\], r\[8\]" [list A $r\[7\] B $r\[8\] Y ${n}_zero_7_8]
eco_spare spare_19_3 sg13g2_nor2_1 "NOR of r\[9\], r\[10\]" [list A $r\[9\] B $r\[10\] Y ${n}_zero_9_10]
eco_spare spare_19_8 sg13g2_o21ai_1 "NOR of r\[11\], r\[12\]" [list A1 $r\[11\] A2 $r\[12\] B1 tie_high Y ${n}_zero_11_12]
eco_spare spare_24_0 sg13g2_nand2_1 "OR of r\[4:1\]" [list A ${n}_zero_1_2 B ${n}_zero_3_4 Y ${n}_any_1_4]
eco_spare spare_19_0 sg13g2_nand2_1 "OR of r\[10:7\]" [list A ${n}_zero_7_8 B ${n}_zero_9_10 Y ${n}_any_7_10]
eco_spare spare_19_1 sg13g2_nand2_1 "OR of r\[6:5\], r\[12:11\]" [list A ${n}_zero_5_6 B ${n}_zero_11_12 Y ${n}_any_5_6_11_12]
eco_spare spare_19_6 sg13g2_mux2_1 "OR of r\[12:5\]" [list S ${n}_any_7_10 A1 ${n}_any_7_10 A0 ${n}_any_5_6_11_12 X ${n}_any_5_12]
eco_spare spare_24_6 sg13g2_mux2_1 "OR of r\[12:1\]" [list S ${n}_any_1_4 A1 ${n}_any_1_4 A0 ${n}_any_5_12 X ${n}_any_1_12]
eco_spare spare_24_4 sg13g2_inv_1 "r\[12:1\] all 0" [list A ${n}_any_1_12 Y ${n}_zero_1_12]
eco_spare spare_19_7 sg13g2_a21o_1 "r\[0\] | (r\[13\] & r\[12:1\] all 0)" [list A1 $r\[13\] A2 ${n}_zero_1_12 B1 $r\[0\] X ${n}_bit0]

# output registers' valid gates
# Bit 0 of each output register loads through an and2 of valid and r[0], whose r[0] input moves.
foreach component {i q} {
    set flop [$block findInst "u_wl_fir.out_${component}\[0\]\$_DFF_PN0_"]
    set gate [[[[$flop findITerm D] getNet] getFirstOutput] getInst]
    eco_load [$gate getName] B "u_wl_fir.result_${component}\[0\]" "eco_sym_${component}_bit0"
}
