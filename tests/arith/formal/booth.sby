[tasks]
b8x5 z3
b10x8 z3

[options]
z3: mode bmc
z3: depth 1

[engines]
z3: smtbmc z3

[script]
b8x5: read_slang -G A_WIDTH=8 -G B_WIDTH=5 --top booth_product iqc_config_pkg.sv iqc_booth_multiply.sv booth_product.sv
b10x8: read_slang -G A_WIDTH=10 -G B_WIDTH=8 --top booth_product iqc_config_pkg.sv iqc_booth_multiply.sv booth_product.sv
prep -top booth_product

[files]
rtl/lib/iqc_config_pkg.sv
rtl/lib/iqc_booth_multiply.sv
tests/arith/formal/booth_product.sv
