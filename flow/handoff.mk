# Hand-off of both levels for chip integration, in build/handoff
#
# Release 2.2 is laid out at clk_dsp 6.06 ns and signed off at 6.667 ns as well. Its timing models
# are written at the layout's period, and the functional constraints are resolved at both.
# The manifest compares every file with release 2.1's hand-off. That one is built from release
# 2.1's own commit, in a folder of its own, unless HANDOFF_REFERENCE names a hand-off of it that is
# already built.

RELEASE := 2.2
HANDOFF_CORNERS := slow typ fast
HANDOFF ?= $(BUILD)/handoff

# clk_dsp periods of the two grades
PERIOD_165 := 6.06
PERIOD_150 := 6.667

REFERENCE_RELEASE := 2.1
REFERENCE_COMMIT := da1dda1
REFERENCE_BUILD := $(BUILD)/release-$(REFERENCE_RELEASE)
HANDOFF_REFERENCE ?= $(REFERENCE_BUILD)/build/handoff-$(REFERENCE_RELEASE)

.PHONY: views-top trunk-report handoff handoff-period handoff-reference

# block views
# The block's models are written flat, with the partitions' own netlists and parasitics, one
# session for each corner and mode. Each corner's model has every port's func arcs, on clk_dsp and
# clk_ring, and the scan ports' arcs on clk_scan from shift. The other ports keep no clk_scan arcs,
# because in shift every flop loads its scan input: their shift paths start or end at D pins that
# no flop loads, and would only have the chip time and repair hold on paths that carry nothing.
# One more slow func session at the slower grade's period resolves its constraints and writes the
# model again, which must come out the same.
# $(call block_timing,CORNER,SPEF)
define block_timing
$(call layout_stage,mwanza_iqc,6_5_views_$(1)_func,$(TOP)/views/timing.v $(CHANNEL)/views/timing.v $(TOP)/$(2) $(CHANNEL)/$(2) flow/block.tcl constraints/mwanza_iqc/func.sdc,$(TOP)/views/mwanza_iqc_$(1)_func.lib $(if $(filter slow,$(1)),$(TOP)/views/mwanza_iqc_func.sdc $(TOP)/views/mwanza_iqc_min_period.txt),flow/block_views.tcl,VIEW=timing CORNER=$(1) MODE=func)
$(call layout_stage,mwanza_iqc,6_5_views_$(1)_shift,$(TOP)/views/timing.v $(CHANNEL)/views/timing.v $(TOP)/$(2) $(CHANNEL)/$(2) flow/block.tcl constraints/mwanza_iqc/shift.sdc,$(TOP)/views/mwanza_iqc_$(1)_shift.lib $(if $(filter slow,$(1)),$(TOP)/views/mwanza_iqc_shift.sdc),flow/block_views.tcl,VIEW=timing CORNER=$(1) MODE=shift)
$(STAMP) $(TOP)/stamps/6_5_views_$(1) --log $(TOP)/logs/6_5_views_$(1).log \
	--inputs $(TOP)/views/mwanza_iqc_$(1)_func.lib $(TOP)/views/mwanza_iqc_$(1)_shift.lib flow/handoff_liberty.py \
	--outputs $(TOP)/mwanza_iqc_$(1).lib -- \
	python3 flow/handoff_liberty.py $(TOP)/views/mwanza_iqc_$(1)_func.lib $(TOP)/views/mwanza_iqc_$(1)_shift.lib \
	$(TOP)/mwanza_iqc_$(1).lib --clock clk_scan --ports 'scan_in*' 'scan_out*'
endef

views-top: route-top
	$(call layout_stage,iqc_channel,6_5_views_layout,$(CHANNEL)/final.odb $(CHANNEL_SETTINGS),$(CHANNEL)/final_physical.v $(CHANNEL)/views/timing.v,flow/block_views.tcl,VIEW=layout)
	$(call layout_stage,mwanza_iqc,6_5_views_layout,$(TOP)/final.odb $(TOP_SETTINGS) $(PARTITION_VIEWS) flow/handoff_lef.py,$(TOP)/final_physical.v $(TOP)/views/timing.v $(TOP)/mwanza_iqc.lef,flow/block_views.tcl,VIEW=layout)
	$(call block_timing,slow,final_slow.spef)
	$(call block_timing,typ,final.spef)
	$(call block_timing,fast,final_fast.spef)
	$(call layout_stage,mwanza_iqc,6_5_views_slow_func_$(PERIOD_150),$(TOP)/views/timing.v $(CHANNEL)/views/timing.v $(TOP)/final_slow.spef $(CHANNEL)/final_slow.spef flow/block.tcl constraints/mwanza_iqc/func.sdc,$(TOP)/views/mwanza_iqc_func_$(PERIOD_150).sdc $(TOP)/views/mwanza_iqc_slow_func_$(PERIOD_150).lib $(TOP)/views/mwanza_iqc_min_period_$(PERIOD_150).txt,flow/block_views.tcl,VIEW=timing CORNER=slow MODE=func SDC_PERIOD=$(PERIOD_150))

# trunk report
# The report is made again only when the content of a layout, a check script or the bench changes.
TRUNK_REPORT := $(CHECK_WORK)/trunk/trunk_report.txt
TRUNK_INPUTS = $(CHANNEL)/final.def $(TOP)/final.def $(wildcard $(CHANNEL)/final*.spef $(TOP)/final*.spef) $(PARTITION_LEF) \
	$(wildcard checks/trunk* checks/common.py checks/netlist.py) $(CHECK_BENCH)

trunk-report: route-top
	$(STAMP) $(CHECK_WORK)/stamps/trunk --log $(CHECK_WORK)/trunk_report.log --inputs $(TRUNK_INPUTS) \
		--outputs $(TRUNK_REPORT) -- $(MAKE) --no-print-directory checks-trunk
	grep -q "^trunk: PASS" $(TRUNK_REPORT)

# collection
# $(call handoff_level,LEVEL)
define handoff_level
mkdir -p $(HANDOFF)/$(1)
cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(BUILD)/$(1)/final.odb $(HANDOFF)/$(1)/$(1).odb
cp $(BUILD)/$(1)/final.def $(HANDOFF)/$(1)/$(1).def
cp $(BUILD)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
cp $(BUILD)/$(1)/final_physical.v $(HANDOFF)/$(1)/$(1)_physical.v
cp $(BUILD)/$(1)/final_slow.spef $(HANDOFF)/$(1)/$(1)_slow.spef
cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1)_typ.spef
cp $(BUILD)/$(1)/final_fast.spef $(HANDOFF)/$(1)/$(1)_fast.spef
cp constraints/$(1)/func.sdc constraints/$(1)/shift.sdc $(HANDOFF)/$(1)/
endef

# release 2.1's hand-off, from its own commit
# Release 2.1's make reads the period from its own default, so no variable given to this make
# reaches it. Its hand-off builds release 2.0's in turn, its manifest's reference, inside the same
# folder, and that one release 1.3's.
$(HANDOFF_REFERENCE)/SHA256SUMS: MAKEOVERRIDES :=
$(HANDOFF_REFERENCE)/SHA256SUMS:
	rm -rf $(REFERENCE_BUILD)
	mkdir -p $(REFERENCE_BUILD)/source $(REFERENCE_BUILD)/build
	git archive $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE_BUILD)/source
	ln -s ../build $(REFERENCE_BUILD)/source/build
	env -u CLK_DSP_PERIOD $(MAKE) -C $(REFERENCE_BUILD)/source --no-print-directory handoff \
		HANDOFF=build/handoff-$(REFERENCE_RELEASE) THREADS=$(THREADS)

handoff-reference: $(HANDOFF_REFERENCE)/SHA256SUMS

# The layout and its models must be at the faster grade's period.
handoff-period:
	test "$(CLK_DSP_PERIOD)" = "$(PERIOD_165)" || { echo "handoff: release $(RELEASE) is built at clk_dsp $(PERIOD_165) ns"; exit 1; }

# One set of timing models serves both grades, so the slow func model must come out the same at the
# slower grade's period. The views check must still refuse its bad input. It then reads the
# collected files, and its output goes with them.
handoff: handoff-period gds-channel views gds-top views-top trunk-report checks-views-bad handoff-reference
	cmp $(TOP)/views/mwanza_iqc_slow_func.lib $(TOP)/views/mwanza_iqc_slow_func_$(PERIOD_150).lib
	rm -rf $(HANDOFF)
	$(call handoff_level,iqc_channel)
	$(call handoff_level,mwanza_iqc)
	cp $(TRUNK_REPORT) $(HANDOFF)/mwanza_iqc/
	cp $(TOP)/views/mwanza_iqc_func_$(PERIOD_150).sdc $(HANDOFF)/mwanza_iqc/func_resolved.sdc
	cp $(TOP)/views/mwanza_iqc_func.sdc $(HANDOFF)/mwanza_iqc/func_165_resolved.sdc
	cp $(TOP)/views/mwanza_iqc_shift.sdc $(HANDOFF)/mwanza_iqc/shift_resolved.sdc
	set -o pipefail; $(MAKE) -s --no-print-directory checks-views | tee $(HANDOFF)/mwanza_iqc/views_check.txt
	python3 flow/handoff_manifest.py $(HANDOFF) --release $(RELEASE) --model-period $(CLK_DSP_PERIOD) \
		--reference $(REFERENCE_RELEASE) $(HANDOFF_REFERENCE)
