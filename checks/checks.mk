# The project's own checks of what sign-off does not measure, and their failure cases

# Every check runs on at most four threads.
CHECK_THREADS := 4
CHECK_CASES := tests/cases/checks

# top level
# The checks take the base top unless CHECK_TOP names the deep-capture top, for example
# make checks CHECK_TOP=mwanza_iqc_deep. The deep top's work goes to a folder of its own.
CHECK_TOP ?= mwanza_iqc
ifeq ($(CHECK_TOP),mwanza_iqc)
CHECK_WORK := $(BUILD)/checks
CHECK_CAPTURE := rtl/capture_256
else ifeq ($(CHECK_TOP),mwanza_iqc_deep)
CHECK_WORK := $(BUILD)/checks/$(CHECK_TOP)
CHECK_CAPTURE := rtl/capture_512
CHECK_TOP_OPTIONS := --top $(CHECK_TOP)
CHECK_DEFINE_OPTIONS := --define MWANZA_IQC_DEEP
# The trunk report judges the block mean against the one that the deep top's layout settings state
# for the stage it reads.
CHECK_BLOCK_MEAN ?= flow/$(CHECK_TOP)/config.tcl
else
$(error CHECK_TOP is mwanza_iqc or mwanza_iqc_deep, not $(CHECK_TOP))
endif
CHECK_PYTHON := env CHECK_THREADS=$(CHECK_THREADS) OMP_NUM_THREADS=$(CHECK_THREADS) \
	PYTHONPYCACHEPREFIX=$(abspath $(CHECK_WORK))/pycache python3

# layouts
# A check takes the latest layout of each level that it accepts. Where none exists, it is given
# the routed name, so that it stops on the missing file.
FINAL_DEF_NAME ?= final.def
FINAL_SPEF_NAME ?= final.spef
FINAL_GDS_NAME ?= final.gds
TREE_DEF_NAME ?= 4_1_cts.def
PLACED_DEF_NAME ?= 3_3_place.def
latest = $(firstword $(wildcard $(foreach name,$(2),$(BUILD)/$(1)/$(name))) $(BUILD)/$(1)/$(firstword $(2)))
PARTITION_LEF ?= $(BUILD)/iqc_channel/iqc_channel.lef

# Extracted parasitics of both levels, nominal and at each corner, where they exist
BLOCK_SPEFS = $(addprefix --partition-spef ,$(wildcard $(BUILD)/iqc_channel/$(FINAL_SPEF_NAME))) \
	$(addprefix --partition-slow-spef ,$(wildcard $(BUILD)/iqc_channel/$(FINAL_SPEF_NAME:.spef=_slow.spef))) \
	$(addprefix --partition-fast-spef ,$(wildcard $(BUILD)/iqc_channel/$(FINAL_SPEF_NAME:.spef=_fast.spef))) \
	$(addprefix --top-spef ,$(wildcard $(BUILD)/$(CHECK_TOP)/$(FINAL_SPEF_NAME))) \
	$(addprefix --top-slow-spef ,$(wildcard $(BUILD)/$(CHECK_TOP)/$(FINAL_SPEF_NAME:.spef=_slow.spef))) \
	$(addprefix --top-fast-spef ,$(wildcard $(BUILD)/$(CHECK_TOP)/$(FINAL_SPEF_NAME:.spef=_fast.spef)))

# sources of the simulations
CHECK_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/channel/*.sv)) \
	$(sort $(wildcard $(CHECK_CAPTURE)/*.sv rtl/top/*.sv)) $(sort $(wildcard sim/models/*.sv))
CHECK_BENCH ?= tb/iqc_tb_pkg.sv tb/mwanza_iqc_tb.sv

# checks that run only under make signoff or make handoff
-include checks/antenna.mk checks/views.mk

.PHONY: checks checks-tools checks-scan checks-reset checks-trunk checks-tm2 checks-flat
.PHONY: checks-bad checks-scan-bad checks-reset-bad checks-trunk-bad checks-tm2-bad checks-flat-bad

# Every check runs, and the target fails at the end if any of them did.
checks:
	@failed=""; \
	for target in checks-scan checks-reset checks-trunk checks-tm2 checks-flat; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "checks failed:$$failed"; exit 1; }

checks-tools:
	@test -n "$(CHECK_SIM)" -a -n "$(CHECK_TIMER)" || { echo "checks: the simulator and timer command lines of tools/tools.mk are missing"; exit 1; }

checks-scan:
	$(CHECK_PYTHON) checks/scan_shift.py --work $(CHECK_WORK)/scan \
		--partition-def $(call latest,iqc_channel,$(FINAL_DEF_NAME) $(PLACED_DEF_NAME)) \
		--top-def $(call latest,$(CHECK_TOP),$(FINAL_DEF_NAME) $(PLACED_DEF_NAME)) \
		--partition-lef $(PARTITION_LEF) $(CHECK_TOP_OPTIONS)

checks-reset: checks-tools
	$(CHECK_PYTHON) checks/reset_outputs.py --work $(CHECK_WORK)/reset \
		--simulator "$(CHECK_SIM)" --random-start "$(CHECK_SIM_RANDOM_START)" $(CHECK_TOP_OPTIONS) $(CHECK_DEFINE_OPTIONS) \
		-- $(CHECK_RTL)

# The trunk is measured on the routed levels with their extracted parasitics, or on the clock tree
# with parasitics estimated from the placement until routing exists. Power comes from the workload
# run on the same netlists.
TRUNK_STAGE = $(if $(wildcard $(BUILD)/$(CHECK_TOP)/$(FINAL_DEF_NAME)),6_1_final,4_1_cts)

checks-trunk: checks-tools
	mkdir -p $(CHECK_WORK)/trunk
	set -o pipefail; $(CHECK_PYTHON) checks/trunk.py --work $(CHECK_WORK)/trunk --tool "$(CHECK_TIMER)" \
		--partition-def $(call latest,iqc_channel,$(FINAL_DEF_NAME) $(TREE_DEF_NAME)) \
		--top-def $(call latest,$(CHECK_TOP),$(FINAL_DEF_NAME) $(TREE_DEF_NAME)) --partition-lef $(PARTITION_LEF) \
		$(BLOCK_SPEFS) $(CHECK_TOP_OPTIONS) $(CHECK_DEFINE_OPTIONS) \
		$(if $(CHECK_BLOCK_MEAN),--block-mean $(CHECK_BLOCK_MEAN) --block-mean-stage $(TRUNK_STAGE)) \
		--bench $(CHECK_BENCH) | tee $(CHECK_WORK)/trunk/trunk_report.txt
	$(if $(CHECK_BLOCK_MEAN),grep -q "^Block mean: " $(CHECK_WORK)/trunk/trunk_report.txt \
		|| { echo "checks-trunk: the report gives no block mean"; exit 1; })

# The grid is complete from placement on, but sign-off takes the final GDS.
checks-tm2:
	$(CHECK_PYTHON) checks/tm2_spacing.py \
		$(call latest,$(CHECK_TOP),$(FINAL_GDS_NAME) $(FINAL_DEF_NAME) $(TREE_DEF_NAME) $(PLACED_DEF_NAME)) \
		--partition-lef $(PARTITION_LEF) $(CHECK_TOP_OPTIONS)

# Each corner is timed on its own extraction, as the levels' final timing is, and the nominal one
# only as a note. Without extracted parasitics the figures are estimates and the check fails.
# func is timed at each period of FLAT_PERIODS. Release 2.0 signs off one layout at 150 and 165 MHz,
# so both are the default, and a grade's trial names its own period.
FLAT_PERIODS ?= 6.667 6.06

checks-flat: checks-tools
	$(CHECK_PYTHON) checks/flat_timing.py --work $(CHECK_WORK)/flat --tool "$(CHECK_TIMER)" \
		--partition-def $(call latest,iqc_channel,$(FINAL_DEF_NAME) $(TREE_DEF_NAME) $(PLACED_DEF_NAME)) \
		--top-def $(call latest,$(CHECK_TOP),$(FINAL_DEF_NAME) $(TREE_DEF_NAME) $(PLACED_DEF_NAME)) \
		--partition-lef $(PARTITION_LEF) $(BLOCK_SPEFS) $(CHECK_TOP_OPTIONS) \
		$(if $(strip $(FLAT_PERIODS)),--periods $(FLAT_PERIODS))


# failure cases
# Each check must refuse its own small bad input, with the fault named.
# $(call expect_failure,NAME,PATTERN,COMMAND)
define expect_failure
mkdir -p $(CHECK_WORK)/bad
! $(3) > $(CHECK_WORK)/bad/$(1).log 2>&1
grep -q "$(2)" $(CHECK_WORK)/bad/$(1).log
@echo "$(1): refused as it must be"
endef

HIERARCHY := $(CHECK_CASES)/hierarchy
HIERARCHY_LAYOUT := --partition-def $(HIERARCHY)/iqc_channel.def --top-def $(HIERARCHY)/mwanza_iqc.def \
	--partition-lef $(HIERARCHY)/iqc_channel.lef --constraints $(HIERARCHY)

checks-bad: checks-scan-bad checks-reset-bad checks-trunk-bad checks-tm2-bad checks-flat-bad checks-antenna-bad \
	checks-views-bad
	@echo "checks-bad: every check refused its bad input"

checks-scan-bad:
	$(call expect_failure,scan_shift,iqc_channel chain 0: 3 flops. bits came out after 2 cycles,\
		$(CHECK_PYTHON) checks/scan_shift.py --work $(CHECK_WORK)/bad/scan_shift \
		--partition-def $(CHECK_CASES)/scan_shift/iqc_channel.def)
	grep -q "chain 3 ends on the synchronizer's first stage" $(CHECK_WORK)/bad/scan_shift.log

checks-reset-bad: checks-tools
	$(call expect_failure,reset_outputs,four-state: [0-9]* unknown samples,\
		$(CHECK_PYTHON) checks/reset_outputs.py --work $(CHECK_WORK)/bad/reset_outputs \
		--simulator "$(CHECK_SIM)" --random-start "$(CHECK_SIM_RANDOM_START)" -- $(CHECK_CASES)/reset_outputs/mwanza_iqc.sv)

checks-trunk-bad: checks-tools
	$(call expect_failure,trunk,ch0: skew [0-9.]* ns within the partition,\
		$(CHECK_PYTHON) checks/trunk.py --work $(CHECK_WORK)/bad/trunk --tool "$(CHECK_TIMER)" $(HIERARCHY_LAYOUT) \
		--bench $(HIERARCHY)/workload_tb.sv --block-mean $(HIERARCHY)/block_mean.tcl)
	grep -q "idle power is [0-9.]*% of full load" $(CHECK_WORK)/bad/trunk.log
	grep -q "at 6.060 ns: idle power is [0-9.]*% of full load" $(CHECK_WORK)/bad/trunk.log
	grep -q "no leaf clock gate found" $(CHECK_WORK)/bad/trunk.log
	grep -q "block mean [0-9.]* ns is +0.0[6-9][0-9] ns off the stated 1.400 ns" $(CHECK_WORK)/bad/trunk.log
	$(call expect_failure,trunk_block_mean,block_mean.tcl states no block mean for 4_1_cts,\
		$(CHECK_PYTHON) checks/trunk.py --work $(CHECK_WORK)/bad/trunk_block_mean --tool "$(CHECK_TIMER)" $(HIERARCHY_LAYOUT) \
		--bench $(HIERARCHY)/workload_tb.sv --block-mean $(HIERARCHY)/block_mean.tcl --block-mean-stage 4_1_cts)

checks-tm2-bad:
	$(call expect_failure,tm2_spacing,wide TopMetal2 lines 4.00 um apart over 70.0 um,\
		$(CHECK_PYTHON) checks/tm2_spacing.py $(CHECK_CASES)/tm2_spacing/mwanza_iqc.def)

# The hierarchy's split miss, then a long wire in flat_corner that meets setup on the nominal
# extraction and misses on the slow corner's, then the same layout without the corners' extraction.
FLAT_CORNER := $(CHECK_CASES)/flat_corner
FLAT_NOMINAL_SPEFS := --top-spef $(FLAT_CORNER)/mwanza_iqc.spef --partition-spef $(FLAT_CORNER)/iqc_channel.spef
FLAT_CORNER_SPEFS := $(foreach corner,slow fast,--top-$(corner)-spef $(FLAT_CORNER)/mwanza_iqc_$(corner).spef \
	--partition-$(corner)-spef $(FLAT_CORNER)/iqc_channel_$(corner).spef)

checks-flat-bad: checks-tools
	$(call expect_failure,flat_timing,u_channel0/adc_i\[0\]: the top side takes,\
		$(CHECK_PYTHON) checks/flat_timing.py --work $(CHECK_WORK)/bad/flat_timing --tool "$(CHECK_TIMER)" $(HIERARCHY_LAYOUT))
	$(call expect_failure,flat_timing_corner,FAIL: func slow: setup WNS -0\.[0-9]* ns,\
		$(CHECK_PYTHON) checks/flat_timing.py --work $(CHECK_WORK)/bad/flat_timing_corner --tool "$(CHECK_TIMER)" \
		$(HIERARCHY_LAYOUT) $(FLAT_NOMINAL_SPEFS) $(FLAT_CORNER_SPEFS))
	grep -Eq "^func +6\.667 +slow +0\.[0-9]+ " $(CHECK_WORK)/bad/flat_timing_corner.log
	$(call expect_failure,flat_timing_nominal,slow corner: the extraction of that corner is missing,\
		$(CHECK_PYTHON) checks/flat_timing.py --work $(CHECK_WORK)/bad/flat_timing_nominal --tool "$(CHECK_TIMER)" \
		$(HIERARCHY_LAYOUT) $(FLAT_NOMINAL_SPEFS))

# The trunk report of record, as a generated file under runs/: the report of make trunk-report
# (flow/handoff.mk) on the layout of this checkout, headed by the command, the commit and each DEF's
# digest.
TRUNK_RECORD := runs/trunk_report.txt
.PHONY: trunk-record
trunk-record: trunk-report
	{ echo "Generated by make trunk-record from the report of make checks-trunk (checks/trunk.py); do not edit."; \
	  echo "Layout of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow constraints tools || echo ' with uncommitted changes')."; \
	  for def in $(BUILD)/iqc_channel/$(FINAL_DEF_NAME) $(BUILD)/mwanza_iqc/$(FINAL_DEF_NAME); do \
		echo "$$def sha256 $$(sha256sum $$def | cut -c1-16)"; done; \
	  echo; cat $(CHECK_WORK)/trunk/trunk_report.txt; } > $(TRUNK_RECORD)
