# Top-level testbench: every run in Verilator (make sim) or in the project's simulator (make sim-alt)

TB_TOP := mwanza_iqc_tb
TB_THREADS ?= 4
TB_PERIOD_NS ?= 6.667

# TB_DESIGN=mwanza_iqc_deep runs the same bench on the deep-capture top, in a folder of its own
TB_DESIGN ?= mwanza_iqc
ifeq ($(TB_DESIGN),mwanza_iqc_deep)
TB_DIR := $(BUILD)/tb/deep
TB_CAPTURE := rtl/capture_512
TB_CAPTURE_RAM := RM_IHPSG13_1P_512x32_c2_bm_bist
TB_DESIGN_DEFINES := +define+MWANZA_IQC_DEEP
else
TB_DIR := $(BUILD)/tb
TB_CAPTURE := rtl/capture_256
TB_CAPTURE_RAM := RM_IHPSG13_1P_256x32_c2_bm_bist
TB_DESIGN_DEFINES :=
endif

TB_BENCH := tb/iqc_tb_pkg.sv tb/mwanza_iqc_tb.sv
TB_RTL := rtl/lib/iqc_config_pkg.sv \
	$(filter-out rtl/lib/iqc_config_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
	$(sort $(wildcard rtl/channel/*.sv)) $(sort $(wildcard $(TB_CAPTURE)/*.sv rtl/top/*.sv)) $(sort $(wildcard sim/models/*.sv))
TB_RAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_RAM := $(TB_RAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(TB_RAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ifneq ($(TB_CAPTURE_RAM),RM_IHPSG13_1P_256x32_c2_bm_bist)
TB_RAM += $(TB_RAM_DIR)/$(TB_CAPTURE_RAM).v
endif

# Runs and their plusargs. The resetmin runs start from Verilator's random state.
tb_comma := ,
tb_empty :=
tb_space := $(tb_empty) $(tb_empty)
TB_CASES := $(subst $(tb_space),$(tb_comma),$(sort $(patsubst tests/cases/%.coef.hex,%,$(wildcard tests/cases/*.coef.hex))))
TB_RUNS := workload vectors band enable fullscale symmetric ring calib wbswap resets resetmin0 resetmin1
TB_ARGS_workload := +test=workload +seed=1
TB_ARGS_vectors := +test=vectors +cases=$(TB_CASES)
TB_ARGS_band := +test=band +seed=3
TB_ARGS_enable := +test=enable +seed=4
TB_ARGS_fullscale := +test=fullscale +seed=5
TB_ARGS_symmetric := +test=symmetric
TB_ARGS_ring := +test=ring +seed=6
TB_ARGS_calib := +test=calib +seed=7
TB_ARGS_wbswap := +test=wbswap +seed=8
TB_ARGS_resets := +test=resets +seed=9
TB_ARGS_resetmin0 := +test=resetmin +order=0 +seed=12 +verilator+rand+reset+2 +verilator+seed+12
TB_ARGS_resetmin1 := +test=resetmin +order=1 +seed=11 +verilator+rand+reset+2 +verilator+seed+11
RUN ?= $(TB_RUNS)
tb_unknown := $(filter-out $(TB_RUNS),$(RUN))

# The partitions' own ports are probed in make sim alone. Sign-off's design check refuses a bench
# that reaches inside the design, and its top-level mutants flatten the partitions.
TB_DEFINES := +define+FUNCTIONAL +define+IQC_TB_PARTITION_PORTS $(TB_DESIGN_DEFINES)

TB_VERILATOR := verilator --binary --timing -j $(TB_THREADS) --build-jobs $(TB_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY $(TB_DEFINES) --top-module $(TB_TOP)

.PHONY: sim sim-alt sim-build sim-late-reset sim-late-tone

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
	@printf '%s\n' $(TB_DEFINES) $(TB_BENCH) $(TB_RTL) $(TB_RAM) > $(TB_DIR)/alt/files.f
	@failed=""; \
	$(foreach run,$(RUN),$(call tb_run,$(SIM_RUN) -f $(TB_DIR)/alt/files.f --top $(TB_TOP),$(run),$(TB_DIR)/alt)) \
	test -z "$$failed" || { echo "sim-alt: failed:$$failed (logs in $(TB_DIR)/alt)"; exit 1; }

# The partition reset rule must fail on a partition whose synchronizer asserts one edge late, a copy
# generated here from the RTL. The recipe exits 1 when the bench misses it and 2 when it cannot run.
TB_LATE_DIR := $(TB_DIR)/late_reset

sim-late-reset: $(TB_BENCH) $(TB_RTL)
	@mkdir -p $(TB_LATE_DIR)
	@sed -e "s/stage2 <= 1'b0;/stage2 <= stage1;/" -e "s/^module iqc_reset_sync (/module iqc_reset_sync_late (/" \
		rtl/lib/iqc_reset_sync.sv > $(TB_LATE_DIR)/iqc_reset_sync_late.sv
	@sed -e "s/iqc_reset_sync u_reset_sync (/iqc_reset_sync_late u_reset_sync (/" \
		rtl/channel/iqc_channel.sv > $(TB_LATE_DIR)/iqc_channel.sv
	@grep -q "stage2 <= stage1;" $(TB_LATE_DIR)/iqc_reset_sync_late.sv \
		&& grep -q "module iqc_reset_sync_late" $(TB_LATE_DIR)/iqc_reset_sync_late.sv \
		&& grep -q "iqc_reset_sync_late u_reset_sync" $(TB_LATE_DIR)/iqc_channel.sv \
		|| { echo "sim-late-reset: the RTL no longer has the lines the late copy is made from"; exit 2; }
	@$(TB_VERILATOR) -Mdir $(TB_LATE_DIR)/verilator -o V$(TB_TOP) $(TB_BENCH) \
		$(filter-out rtl/channel/iqc_channel.sv,$(TB_RTL)) $(TB_LATE_DIR)/iqc_reset_sync_late.sv \
		$(TB_LATE_DIR)/iqc_channel.sv $(TB_RAM) > $(TB_LATE_DIR)/verilator.log 2>&1 \
		|| { tail -40 $(TB_LATE_DIR)/verilator.log; exit 2; }
	@$(TB_LATE_DIR)/verilator/V$(TB_TOP) $(TB_ARGS_resets) +period_ns=$(TB_PERIOD_NS) > $(TB_LATE_DIR)/resets.log 2>&1; \
	if [ "$$(grep -v '^- ' $(TB_LATE_DIR)/resets.log | tail -1)" = "BENCH PASS" ]; then \
		echo "sim-late-reset: the bench passed a partition whose reset asserts one edge late"; exit 1; \
	elif grep -q "the reset asserts asynchronously in each level" $(TB_LATE_DIR)/resets.log; then \
		echo "sim-late-reset: caught, $$(grep -c 'asserts asynchronously' $(TB_LATE_DIR)/resets.log) reports in $(TB_LATE_DIR)/resets.log"; \
	else \
		echo "sim-late-reset: the run failed without the reset rule's report (see $(TB_LATE_DIR)/resets.log)"; exit 2; \
	fi

# The fall of tone_req must fail every run that checks it on a sequencer whose fall comes two edges
# late, a copy generated here from the RTL. Exit codes as for sim-late-reset.
TB_LATE_TONE_DIR := $(TB_DIR)/late_tone
TB_LATE_TONE_RUNS := calib ring wbswap

define tb_late_tone_run
$(TB_LATE_TONE_DIR)/verilator/V$(TB_TOP) $(TB_ARGS_$(1)) +period_ns=$(TB_PERIOD_NS) > $(TB_LATE_TONE_DIR)/$(1).log 2>&1; \
if [ "$$(grep -v '^- ' $(TB_LATE_TONE_DIR)/$(1).log | tail -1)" = "BENCH PASS" ]; then \
	echo "sim-late-tone: the $(1) run passed a tone_req that falls two edges late"; exit 1; \
elif grep -q "tone_req fell" $(TB_LATE_TONE_DIR)/$(1).log; then \
	echo "sim-late-tone: $(1) caught, $$(grep -c 'tone_req fell' $(TB_LATE_TONE_DIR)/$(1).log) reports in $(TB_LATE_TONE_DIR)/$(1).log"; \
else \
	echo "sim-late-tone: the $(1) run failed without the fall's report (see $(TB_LATE_TONE_DIR)/$(1).log)"; exit 2; \
fi;
endef

sim-late-tone: $(TB_BENCH) $(TB_RTL)
	@mkdir -p $(TB_LATE_TONE_DIR)
	@sed -e "s/if (abort_now || (state == RUN_CAPTURE \&\& capture_done)) begin/if (abort_now || fall_delay[1]) begin/" \
		-e "/^  logic            after_capture;/a\\  logic [1:0]      fall_delay;" \
		-e "/^  \/\/ run state/i\\  always_ff @(posedge clk) fall_delay <= {fall_delay[0], state == RUN_CAPTURE \&\& capture_done};\n" \
		rtl/top/cal_sequencer.sv > $(TB_LATE_TONE_DIR)/cal_sequencer.sv
	@grep -q "if (abort_now || fall_delay\[1\]) begin" $(TB_LATE_TONE_DIR)/cal_sequencer.sv \
		&& grep -q "logic \[1:0\]      fall_delay;" $(TB_LATE_TONE_DIR)/cal_sequencer.sv \
		&& grep -q "fall_delay <= {fall_delay\[0\]" $(TB_LATE_TONE_DIR)/cal_sequencer.sv \
		|| { echo "sim-late-tone: the RTL no longer has the lines the late copy is made from"; exit 2; }
	@$(TB_VERILATOR) -Mdir $(TB_LATE_TONE_DIR)/verilator -o V$(TB_TOP) $(TB_BENCH) \
		$(filter-out rtl/top/cal_sequencer.sv,$(TB_RTL)) $(TB_LATE_TONE_DIR)/cal_sequencer.sv $(TB_RAM) \
		> $(TB_LATE_TONE_DIR)/verilator.log 2>&1 || { tail -40 $(TB_LATE_TONE_DIR)/verilator.log; exit 2; }
	@$(foreach run,$(TB_LATE_TONE_RUNS),$(call tb_late_tone_run,$(run))) true

# The deep-capture top's two-cycle read rule must stop the resets run on a capture whose output
# registers' gates also open in reset, as the base's do, a copy generated here from the RTL. Exit
# codes as for sim-late-reset.
TB_RESET_GATE_DIR := $(BUILD)/tb/deep/reset_gate

.PHONY: sim-reset-gate sim-reset-gate-deep

sim-reset-gate:
	@$(MAKE) --no-print-directory sim-reset-gate-deep TB_DESIGN=mwanza_iqc_deep

sim-reset-gate-deep: $(TB_BENCH) $(TB_RTL)
	@test "$(TB_DESIGN)" = mwanza_iqc_deep || { echo "sim-reset-gate: runs on the deep-capture top only"; exit 2; }
	@mkdir -p $(TB_RESET_GATE_DIR)
	@sed -e "s/TWO_CYCLE_READ ? raw_returning\[channel\] : raw_returning/raw_returning/" \
		-e "s/TWO_CYCLE_READ ? corrected_returning\[channel\] : corrected_returning/corrected_returning/" \
		rtl/top/capture.sv > $(TB_RESET_GATE_DIR)/capture.sv
	@test $$(grep -c "_returning\[channel\] | ~rst_n)" $(TB_RESET_GATE_DIR)/capture.sv) -eq 2 \
		&& test $$(grep -c "TWO_CYCLE_READ ? [a-z]*_returning" $(TB_RESET_GATE_DIR)/capture.sv) -eq 0 \
		|| { echo "sim-reset-gate: the RTL no longer has the lines the copy is made from"; exit 2; }
	@$(TB_VERILATOR) -Mdir $(TB_RESET_GATE_DIR)/verilator -o V$(TB_TOP) $(TB_BENCH) \
		$(filter-out rtl/top/capture.sv,$(TB_RTL)) $(TB_RESET_GATE_DIR)/capture.sv $(TB_RAM) \
		> $(TB_RESET_GATE_DIR)/verilator.log 2>&1 || { tail -40 $(TB_RESET_GATE_DIR)/verilator.log; exit 2; }
	@$(TB_RESET_GATE_DIR)/verilator/V$(TB_TOP) $(TB_ARGS_resets) +period_ns=$(TB_PERIOD_NS) > $(TB_RESET_GATE_DIR)/resets.log 2>&1; \
	if [ "$$(grep -v '^- ' $(TB_RESET_GATE_DIR)/resets.log | tail -1)" = "BENCH PASS" ]; then \
		echo "sim-reset-gate: the bench passed capture gates that open in reset"; exit 1; \
	elif grep -q "output register loads without a read two edges before" $(TB_RESET_GATE_DIR)/resets.log; then \
		echo "sim-reset-gate: caught, $$(grep -c 'loads without a read' $(TB_RESET_GATE_DIR)/resets.log) reports in $(TB_RESET_GATE_DIR)/resets.log"; \
	else \
		echo "sim-reset-gate: the run failed without the read rule's report (see $(TB_RESET_GATE_DIR)/resets.log)"; exit 2; \
	fi
