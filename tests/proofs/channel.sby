[tasks]
top95 sets
partition95 sets
top103 buffer
top107 buffer
slot1 buffer

[options]
mode prove
timeout 300
aigsmt z3

[engines]
abc pdr

[script]
sets: read_slang --top sets_miter iqc_config_pkg.sv iqc_booth_multiply.sv iqc_prefix_add.sv iqc_clock_gate.sv iqc_reset_mux.sv iqc_reset_sync.sv iqc_sync2.sv sg13g2_slgcp_1.sv sg13g2_mux2_1.sv iqc_dc_removal.sv iqc_horner_step.sv iqc_farrow.sv iqc_product_pair.sv iqc_wl_fir.sv iqc_write_buffer.sv iqc_coef_control.sv iqc_coef_sets.sv iqc_channel.sv ram_free.sv port_rules.sv sets_miter.sv mutant.sv
buffer: read_slang --top buffer_miter iqc_config_pkg.sv iqc_booth_multiply.sv iqc_prefix_add.sv iqc_clock_gate.sv iqc_reset_mux.sv iqc_reset_sync.sv iqc_sync2.sv sg13g2_slgcp_1.sv sg13g2_mux2_1.sv iqc_dc_removal.sv iqc_horner_step.sv iqc_farrow.sv iqc_product_pair.sv iqc_wl_fir.sv iqc_write_buffer.sv iqc_coef_control.sv iqc_coef_sets.sv iqc_channel.sv ram_free.sv port_rules.sv buffer_miter.sv mutant.sv
flatten
setattr -unset keep w:*
connect -set gold.u_coef_ram_lo.rdata ram_rdata_lo
connect -set gold.u_coef_ram_hi.rdata ram_rdata_hi
sets: cutpoint w:gold.load_data
sets: connect -unset gold.u_coef_sets.mu6_value
sets: connect -set gold.u_coef_sets.mu6_value gold.u_coef_sets.mu_loaded
sets: connect -unset mutant_sets.mu6_value
sets: connect -set mutant_sets.mu6_value mutant_sets.mu_loaded
prep
formalff -declockgate
opt_merge -share_all
opt_clean

[files]
rtl/lib/iqc_config_pkg.sv
rtl/lib/iqc_booth_multiply.sv
rtl/lib/iqc_prefix_add.sv
rtl/lib/iqc_clock_gate.sv
rtl/lib/iqc_reset_mux.sv
rtl/lib/iqc_reset_sync.sv
rtl/lib/iqc_sync2.sv
sim/models/sg13g2_slgcp_1.sv
sim/models/sg13g2_mux2_1.sv
rtl/channel/iqc_dc_removal.sv
rtl/channel/iqc_horner_step.sv
rtl/channel/iqc_farrow.sv
rtl/channel/iqc_product_pair.sv
rtl/channel/iqc_wl_fir.sv
rtl/channel/iqc_write_buffer.sv
rtl/channel/iqc_coef_control.sv
rtl/channel/iqc_coef_sets.sv
rtl/channel/iqc_channel.sv
tests/proofs/ram_free.sv
tests/proofs/port_rules.sv
sets: tests/proofs/sets_miter.sv
buffer: tests/proofs/buffer_miter.sv
top95: mutant.sv build/proofs/mutants/top95.sv
partition95: mutant.sv build/proofs/mutants/partition95.sv
top103: mutant.sv build/proofs/mutants/top103.sv
top107: mutant.sv build/proofs/mutants/top107.sv
slot1: mutant.sv build/proofs/mutants/slot1.sv
