# Top-level testbench: every run in Verilator (make sim) or in the project's simulator (make sim-alt)

TB_TOP := mwanza_iqc_tb
TB_DIR := $(BUILD)/tb
TB_THREADS ?= 4
TB_PERIOD_NS ?= 6.667

TB_BENCH := tb/iqc_tb_pkg.sv tb/mwanza_iqc_tb.sv
TB_RTL := rtl/lib/iqc_config_pkg.sv \
	$(filter-out rtl/lib/iqc_config_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
	$(sort $(wildcard rtl/channel/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard sim/models/*.sv))
TB_RAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_RAM := $(TB_RAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(TB_RAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Runs and their plusargs. The resetmin runs start from Verilator's random state.
tb_comma := ,
tb_empty :=
tb_space := $(tb_empty) $(tb_empty)
TB_CASES := $(subst $(tb_space),$(tb_comma),$(sort $(patsubst tests/cases/%.coef.hex,%,$(wildcard tests/cases/*.coef.hex))))
TB_RUNS := workload vectors band enable fullscale ring calib wbswap resets resetmin0 resetmin1
TB_ARGS_workload := +test=workload +seed=1
TB_ARGS_vectors := +test=vectors +cases=$(TB_CASES)
TB_ARGS_band := +test=band +seed=3
TB_ARGS_enable := +test=enable +seed=4
TB_ARGS_fullscale := +test=fullscale +seed=5
TB_ARGS_ring := +test=ring +seed=6
TB_ARGS_calib := +test=calib +seed=7
TB_ARGS_wbswap := +test=wbswap +seed=8
TB_ARGS_resets := +test=resets +seed=9
TB_ARGS_resetmin0 := +test=resetmin +order=0 +seed=12 +verilator+rand+reset+2 +verilator+seed+12
TB_ARGS_resetmin1 := +test=resetmin +order=1 +seed=11 +verilator+rand+reset+2 +verilator+seed+11
RUN ?= $(TB_RUNS)
tb_unknown := $(filter-out $(TB_RUNS),$(RUN))

TB_VERILATOR := verilator --binary --timing -j $(TB_THREADS) --build-jobs $(TB_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY +define+FUNCTIONAL --top-module $(TB_TOP)

.PHONY: sim sim-alt sim-build

$(TB_DIR)/verilator/V$(TB_TOP): $(TB_BENCH) $(TB_RTL)
	@mkdir -p $(TB_DIR)
	$(TB_VERILATOR) -Mdir $(TB_DIR)/verilator -o V$(TB_TOP) $(TB_BENCH) $(TB_RTL) $(TB_RAM) > $(TB_DIR)/verilator.log 2>&1 \
		|| { tail -40 $(TB_DIR)/verilator.log; exit 1; }

sim-build: $(TB_DIR)/verilator/V$(TB_TOP)

# A run passes when its last line is BENCH PASS.
define tb_run
start=$$(date +%s%N); \
$(1) $(TB_ARGS_$(2)) +period_ns=$(TB_PERIOD_NS) > $(3)/$(2).log 2>&1; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
if [ "$$(grep -v '^- ' $(3)/$(2).log | tail -1)" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed="$$failed $(2)"; fi; \
printf "%-10s %-5s %6d ms  %s\n" $(2) $$result $$milliseconds "$$(grep -h '^FIGURE' $(3)/$(2).log | tr '\n' ' ')";
endef

sim: $(TB_DIR)/verilator/V$(TB_TOP)
	@test -z "$(tb_unknown)" || { echo "sim: no run named $(tb_unknown)"; exit 1; }
	@failed=""; \
	$(foreach run,$(RUN),$(call tb_run,$(TB_DIR)/verilator/V$(TB_TOP),$(run),$(TB_DIR))) \
	test -z "$$failed" || { echo "sim: failed:$$failed (logs in $(TB_DIR))"; exit 1; }

# The simulator's command line stands in tools/tools.mk as SIM_RUN.
sim-alt: $(TB_BENCH) $(TB_RTL)
	@test -n "$(SIM_RUN)" || { echo "sim-alt: SIM_RUN, the simulator's command line, is not set in tools/tools.mk"; exit 1; }
	@test -z "$(tb_unknown)" || { echo "sim-alt: no run named $(tb_unknown)"; exit 1; }
	@mkdir -p $(TB_DIR)/alt
	@printf '%s\n' +define+FUNCTIONAL $(TB_BENCH) $(TB_RTL) $(TB_RAM) > $(TB_DIR)/alt/files.f
	@failed=""; \
	$(foreach run,$(RUN),$(call tb_run,$(SIM_RUN) -f $(TB_DIR)/alt/files.f --top $(TB_TOP),$(run),$(TB_DIR)/alt)) \
	test -z "$$failed" || { echo "sim-alt: failed:$$failed (logs in $(TB_DIR)/alt)"; exit 1; }
