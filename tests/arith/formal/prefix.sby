[tasks]
p8
p16
p24
p25
p31
p35

[options]
mode prove

[engines]
abc pdr

[script]
p8: read_slang -G WIDTH=8 --top prefix_sum iqc_prefix_add.sv prefix_sum.sv
p16: read_slang -G WIDTH=16 --top prefix_sum iqc_prefix_add.sv prefix_sum.sv
p24: read_slang -G WIDTH=24 --top prefix_sum iqc_prefix_add.sv prefix_sum.sv
p25: read_slang -G WIDTH=25 --top prefix_sum iqc_prefix_add.sv prefix_sum.sv
p31: read_slang -G WIDTH=31 --top prefix_sum iqc_prefix_add.sv prefix_sum.sv
p35: read_slang -G WIDTH=35 --top prefix_sum iqc_prefix_add.sv prefix_sum.sv
prep -top prefix_sum

[files]
rtl/lib/iqc_prefix_add.sv
tests/arith/formal/prefix_sum.sv
