[tasks]
partition12

[options]
mode prove
timeout 300
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top reset_miter iqc_reset_mux.sv iqc_reset_sync.sv sg13g2_mux2_1.sv reset_miter.sv mutant.sv
prep -flatten -top reset_miter

[files]
rtl/lib/iqc_reset_mux.sv
rtl/lib/iqc_reset_sync.sv
sim/models/sg13g2_mux2_1.sv
tests/proofs/reset_miter.sv
mutant.sv build/proofs/mutants/partition12.sv
