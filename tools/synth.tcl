# Synthesis of one level, run as: gatesyn tools/synth.tcl (settings from the environment, see tools.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
# RAMs of the level: the kit's 256 x 32 unless SYNTH_RAMS names others
set rams RM_IHPSG13_1P_256x32_c2_bm_bist
if {[info exists ::env(SYNTH_RAMS)] && $::env(SYNTH_RAMS) ne ""} {
    set rams $::env(SYNTH_RAMS)
}

set_thread_count $::env(THREADS)

# libraries, slow corner first so that it sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram $rams { read_liberty $sram/lib/${ram}_slow_1p08V_125C.lib }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams { read_lef $sram/lef/$ram.lef }

# cells kept out of the netlist
# Scan flops come in by the swap after the floorplan, and the clock gates and muxes only through the
# wrappers, which place them by hand. Delay cells are for hold repair in layout.
set_dont_use {
    sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sighold
    sg13g2_dlygate* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# sources
set options {}
foreach name $::env(SYNTH_BLACKBOX) { lappend options -blackbox $name }
foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach name $::env(SYNTH_DEFINES) { lappend options -define $name }
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# registers as written
# Every register of the RTL keeps its own flop and polarity, so the sign-off RTL check and the
# equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A level's SDC may source another level's from the project's root, as the deep top's does.
read_sdc -read_dir /opt/signoff -read_dir [pwd] $::env(SYNTH_SDC)

synthesize -stages $out/1_synth_stages
report_results > $out/1_synth_results.txt
report_estimate > $out/1_synth_estimate.txt
report_cell_usage > $out/1_synth_cells.txt
write_netlist $out/1_synth.v
