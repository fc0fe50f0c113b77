# Command lines of the synthesis, layout and picture tools (tools/README.rst names them)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR SRAM_DIR THREADS

# synthesis: the script reads SYNTH_* from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# layout: one Tcl stage per call, pinned to THREADS. Steps that need the tool's own commands are
# procedures in the hooks file, which every stage sources.
PNR = laypnr -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# pictures, from DEF
VIEWER = env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit

# GDS merge
GDS_MERGE = klayout -b -r

# testbench in the project's simulator (tb/sim.mk)
SIM_RUN = poppy sim --threads $(TB_THREADS) --seed 1

# --- check scripts (checks/checks.mk) ---
# Templates that the scripts fill in: {files} a file list, {top} the bench, {seed} and {module} a
# random start. Each runs on CHECK_THREADS, which checks/checks.mk sets.
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) -f {files} --top {top}
CHECK_SIM_RANDOM_START = --two-state=random:{seed} --two-state-module {module}
CHECK_TIMER = laypnr -no_splash -threads $(CHECK_THREADS) -exit

# equivalence of a level's routed netlist and its RTL (the job is written by tools/equivalence.py)
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# The deep-capture top holds the 512 x 32 RAMs alone, since its partitions are black boxes.
EQUIV_LIBS_mwanza_iqc_deep = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_WALL_SECONDS ?= 1800

# $(call equivalence,LEVEL,RTL,REFERENCE_FLAGS,CLOCKS[,MORE_FLAGS])
define equivalence
python3 tools/equivalence.py $(1) $(BUILD)/$(1) --libs $(or $(EQUIV_LIBS_$(1)),$(EQUIV_LIBS)) --clocks $(4) --rtl $(2) \
	--reference-flags "$(3)" --threads $(THREADS) --wall-seconds $(EQUIV_WALL_SECONDS) $(5)
endef

# the same proof on a level built in another folder (an ECO's)
# $(call equivalence_at,LEVEL,RESULTS,RTL,REFERENCE_FLAGS,CLOCKS[,MORE_FLAGS])
define equivalence_at
python3 tools/equivalence.py $(1) $(2) --libs $(or $(EQUIV_LIBS_$(1)),$(EQUIV_LIBS)) --clocks $(5) --rtl $(3) \
	--reference-flags "$(4)" --threads $(THREADS) --wall-seconds $(EQUIV_WALL_SECONDS) $(6)
endef

# pictures with highlighted objects, which need the viewer's GUI (the script exits by itself)
VIEWER_GUI = env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads 1
