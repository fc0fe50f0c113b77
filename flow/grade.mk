# Trial layout at a clk_dsp period of choice, and its failing endpoints in classes
#
#   make grade                          clk_dsp at 6.06 ns in build/grade
#   make grade GRADE_CLK_PERIOD=6.25    another period, in the same folder
#
# The whole flow, the block's models and the flat timing check run at the trial's period in a
# folder of their own, never the main build's. Endpoints within GRADE_MARGIN of failing are then
# listed for the partition, the top and the flat block, and flow/grade_classes.py classes them into
# GRADE_BUILD/grade_classes.txt.
# The block's slow model is also written again beside the timer's own minimum period, for the grade
# and for the reference release's hand-off in GRADE_REFERENCE, under GRADE_BUILD/model.

GRADE_BUILD ?= build/grade
GRADE_CLK_PERIOD ?= 6.06
GRADE_MARGIN ?= 0.1
GRADE_REFERENCE ?= $(HANDOFF_REFERENCE)
GRADE_PATHS := $(GRADE_BUILD)/paths
GRADE_FLAT := $(GRADE_BUILD)/checks/flat
GRADE_RAM_LIB := $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
GRADE_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(GRADE_RAM_LIB)_slow_1p08V_125C.lib
GRADE_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(GRADE_RAM_LIB)_fast_1p32V_m55C.lib

.PHONY: grade grade-layout grade-flat grade-paths grade-model grade-model-reference

# A trial in the main build's folder would replace the release's layout with another period's.
grade-layout:
	test "$(abspath $(GRADE_BUILD))" != "$(abspath $(BUILD))"
	$(MAKE) --no-print-directory flow views-top BUILD=$(GRADE_BUILD) CLK_DSP_PERIOD=$(GRADE_CLK_PERIOD)

# The flat check fails at a period that the layout misses, which is what a trial may find, so its
# verdict is kept in a log and only a run that gave none stops here.
grade-flat: grade-layout
	mkdir -p $(GRADE_BUILD)
	set -o pipefail; $(MAKE) --no-print-directory checks-flat BUILD=$(GRADE_BUILD) FLAT_PERIODS=$(GRADE_CLK_PERIOD) \
		CLK_DSP_PERIOD=$(GRADE_CLK_PERIOD) CHECK_WORK=$(GRADE_BUILD)/checks | tee $(GRADE_BUILD)/flat_timing.txt || true
	grep -Eq "^flat timing: (PASS|FAIL \([0-9]+\))$$" $(GRADE_BUILD)/flat_timing.txt

# endpoint lists
# $(call grade_level_paths,LEVEL)
define grade_level_paths
env GRADE_VIEW=level GRADE_VIEW_NAME=$(1) GRADE_OUT=$(GRADE_PATHS)/$(1).tsv GRADE_MARGIN=$(GRADE_MARGIN) \
	LEVEL=$(1) RESULTS=$(GRADE_BUILD)/$(1) PARTITION_RESULTS=$(GRADE_BUILD)/iqc_channel CORNERS="slow fast" MODE=func \
	CLK_DSP_PERIOD=$(GRADE_CLK_PERIOD) $(PNR) flow/grade_paths.tcl > $(GRADE_PATHS)/$(1).log 2>&1
endef

# The flat check reads the nominal extraction at both corners. The flat block is listed on it and
# again on each corner's own extraction, which the levels' final timing and the block's models read.
# $(call grade_flat_paths,CORNER,SPEF,NAME)
define grade_flat_paths
env GRADE_VIEW=flat GRADE_VIEW_NAME=$(3) GRADE_OUT=$(GRADE_PATHS)/$(3)_$(1).tsv GRADE_MARGIN=$(GRADE_MARGIN) \
	CHECK_MODE=func CHECK_CORNER=$(1) CHECK_LIBS="$(GRADE_LIBS_$(1))" \
	CHECK_TOP_NETLIST=$(GRADE_FLAT)/mwanza_iqc.v CHECK_PARTITION_NETLIST=$(GRADE_FLAT)/iqc_channel.v \
	CHECK_TOP_SPEF=$(GRADE_BUILD)/mwanza_iqc/$(2) CHECK_PARTITION_SPEF=$(GRADE_BUILD)/iqc_channel/$(2) \
	CHECK_TREE=1 CHECK_CONSTRAINTS=constraints/mwanza_iqc CLK_DSP_PERIOD=$(GRADE_CLK_PERIOD) \
	$(PNR) flow/grade_paths.tcl > $(GRADE_PATHS)/$(3)_$(1).log 2>&1
endef

grade-paths: grade-flat
	rm -rf $(GRADE_PATHS)
	mkdir -p $(GRADE_PATHS)
	$(call grade_level_paths,iqc_channel)
	$(call grade_level_paths,mwanza_iqc)
	$(call grade_flat_paths,slow,final.spef,flat_nominal)
	$(call grade_flat_paths,fast,final.spef,flat_nominal)
	$(call grade_flat_paths,slow,final_slow.spef,flat_corner)
	$(call grade_flat_paths,fast,final_fast.spef,flat_corner)

# minimum period of the block's slow model
# $(call grade_model,OUT,TOP,PARTITION,SDC,PERIOD), where TOP and PARTITION are each a netlist and its slow SPEF
define grade_model
mkdir -p $(dir $(1))
env MODEL_OUT=$(1) MODEL_TOP_NETLIST=$(word 1,$(2)) MODEL_TOP_SPEF=$(word 2,$(2)) MODEL_PARTITION_NETLIST=$(word 1,$(3)) \
	MODEL_PARTITION_SPEF=$(word 2,$(3)) MODEL_SDC=$(4) $(if $(5),CLK_DSP_PERIOD=$(5)) $(PNR) flow/grade_min_period.tcl > $(1).log 2>&1
cat $(1)/min_period.txt
endef

GRADE_MODEL_TOP := $(GRADE_BUILD)/mwanza_iqc/final.v $(GRADE_BUILD)/mwanza_iqc/final_slow.spef
GRADE_MODEL_PARTITION := $(GRADE_BUILD)/iqc_channel/final.v $(GRADE_BUILD)/iqc_channel/final_slow.spef
REFERENCE_MODEL_TOP := $(GRADE_REFERENCE)/mwanza_iqc/mwanza_iqc.v $(GRADE_REFERENCE)/mwanza_iqc/mwanza_iqc_slow.spef
REFERENCE_MODEL_PARTITION := $(GRADE_REFERENCE)/iqc_channel/iqc_channel.v $(GRADE_REFERENCE)/iqc_channel/iqc_channel_slow.spef

grade-model: grade-layout
	$(call grade_model,$(GRADE_BUILD)/model/grade,$(GRADE_MODEL_TOP),$(GRADE_MODEL_PARTITION),constraints/mwanza_iqc/func.sdc,$(GRADE_CLK_PERIOD))

# The hand-off keeps the SDC of its release, which always takes the 150 MHz clock. The reference
# release's hand-off is built from its own commit unless GRADE_REFERENCE names one (flow/handoff.mk).
grade-model-reference: $(if $(filter $(HANDOFF_REFERENCE),$(GRADE_REFERENCE)),handoff-reference)
	$(call grade_model,$(GRADE_BUILD)/model/release-$(REFERENCE_RELEASE),$(REFERENCE_MODEL_TOP),$(REFERENCE_MODEL_PARTITION),$(GRADE_REFERENCE)/mwanza_iqc/func.sdc,)

# classes
grade: grade-paths grade-model grade-model-reference
	python3 flow/grade_classes.py --margin $(GRADE_MARGIN) --out $(GRADE_BUILD)/grade_classes.txt \
		--models $(GRADE_BUILD)/iqc_channel/iqc_channel_slow.lib $(GRADE_BUILD)/mwanza_iqc/mwanza_iqc_slow.lib \
		--summaries $(GRADE_BUILD)/iqc_channel/reports/6_final_func.summary $(GRADE_BUILD)/mwanza_iqc/reports/6_final_func.summary -- \
		iqc_channel=$(GRADE_PATHS)/iqc_channel.tsv mwanza_iqc=$(GRADE_PATHS)/mwanza_iqc.tsv \
		flat=$(GRADE_PATHS)/flat_nominal_slow.tsv,$(GRADE_PATHS)/flat_nominal_fast.tsv \
		flat=$(GRADE_PATHS)/flat_corner_slow.tsv,$(GRADE_PATHS)/flat_corner_fast.tsv
