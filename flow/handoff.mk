# Hand-off of the partition and both tops for chip integration, in build/handoff
#
# Release 3.1 holds the base top and the deep-capture top over the same partition. Every level is
# laid out at clk_dsp 6.06 ns and signed off at 6.667 ns as well. The timing models are written at
# the layout's period, and the functional constraints are resolved at both.
# The manifest compares every file with release 3.0's hand-off. The reference is built from release
# 3.0's own commit, in a folder of its own, unless HANDOFF_REFERENCE names a hand-off of it that is
# already built.

RELEASE := 3.1
HANDOFF_CORNERS := slow typ fast
HANDOFF ?= $(BUILD)/handoff

# clk_dsp periods of the two grades
PERIOD_165 := 6.06
PERIOD_150 := 6.667

REFERENCE_RELEASE := 3.0
REFERENCE_COMMIT := 6352dea
REFERENCE_BUILD := $(BUILD)/release-$(REFERENCE_RELEASE)
HANDOFF_REFERENCE ?= $(REFERENCE_BUILD)/build/handoff-$(REFERENCE_RELEASE)

.PHONY: views-partition views-top views-deep trunk-report trunk-report-deep handoff handoff-period handoff-reference

# block views
# The block's models are written flat, with the partitions' own netlists and parasitics, one
# session for each corner and mode. Each corner's model has every port's func arcs, on clk_dsp and
# clk_ring, and the scan ports' arcs on clk_scan from shift. The other ports keep no clk_scan arcs,
# because in shift every flop loads its scan input: their shift paths start or end at D pins that
# no flop loads, and would only have the chip time and repair hold on paths that carry nothing.
# One more slow func session at the slower grade's period resolves its constraints and writes the
# model again, which must come out the same.

# settings and constraints that each top's timing sessions read
VIEW_SETTINGS_mwanza_iqc := flow/block.tcl flow/mwanza_iqc/config.tcl
VIEW_SETTINGS_mwanza_iqc_deep := $(VIEW_SETTINGS_mwanza_iqc) flow/mwanza_iqc_deep/config.tcl
view_sdc_mwanza_iqc = constraints/mwanza_iqc/$(1).sdc
view_sdc_mwanza_iqc_deep = constraints/mwanza_iqc_deep/$(1).sdc constraints/mwanza_iqc/$(1).sdc

# $(call block_timing,LEVEL,CORNER,SPEF)
define block_timing
$(call layout_stage,$(1),6_5_views_$(2)_func,$(BUILD)/$(1)/views/timing.v $(CHANNEL)/views/timing.v $(BUILD)/$(1)/$(3) $(CHANNEL)/$(3) $(VIEW_SETTINGS_$(1)) $(call view_sdc_$(1),func),$(BUILD)/$(1)/views/$(1)_$(2)_func.lib $(if $(filter slow,$(2)),$(BUILD)/$(1)/views/$(1)_func.sdc $(BUILD)/$(1)/views/$(1)_min_period.txt),flow/block_views.tcl,VIEW=timing CORNER=$(2) MODE=func)
$(call layout_stage,$(1),6_5_views_$(2)_shift,$(BUILD)/$(1)/views/timing.v $(CHANNEL)/views/timing.v $(BUILD)/$(1)/$(3) $(CHANNEL)/$(3) $(VIEW_SETTINGS_$(1)) $(call view_sdc_$(1),shift),$(BUILD)/$(1)/views/$(1)_$(2)_shift.lib $(if $(filter slow,$(2)),$(BUILD)/$(1)/views/$(1)_shift.sdc),flow/block_views.tcl,VIEW=timing CORNER=$(2) MODE=shift)
$(STAMP) $(BUILD)/$(1)/stamps/6_5_views_$(2) --log $(BUILD)/$(1)/logs/6_5_views_$(2).log \
	--inputs $(BUILD)/$(1)/views/$(1)_$(2)_func.lib $(BUILD)/$(1)/views/$(1)_$(2)_shift.lib flow/handoff_liberty.py \
	--outputs $(BUILD)/$(1)/$(1)_$(2).lib -- \
	python3 flow/handoff_liberty.py $(BUILD)/$(1)/views/$(1)_$(2)_func.lib $(BUILD)/$(1)/views/$(1)_$(2)_shift.lib \
	$(BUILD)/$(1)/$(1)_$(2).lib --clock clk_scan --ports 'scan_in*' 'scan_out*'
endef

# $(call top_views,LEVEL,SETTINGS)
define top_views
$(call layout_stage,$(1),6_5_views_layout,$(BUILD)/$(1)/final.odb $(2) $(PARTITION_VIEWS) flow/handoff_lef.py,$(BUILD)/$(1)/final_physical.v $(BUILD)/$(1)/views/timing.v $(BUILD)/$(1)/$(1).lef,flow/block_views.tcl,VIEW=layout)
$(call block_timing,$(1),slow,final_slow.spef)
$(call block_timing,$(1),typ,final.spef)
$(call block_timing,$(1),fast,final_fast.spef)
$(call layout_stage,$(1),6_5_views_slow_func_$(PERIOD_150),$(BUILD)/$(1)/views/timing.v $(CHANNEL)/views/timing.v $(BUILD)/$(1)/final_slow.spef $(CHANNEL)/final_slow.spef $(VIEW_SETTINGS_$(1)) $(call view_sdc_$(1),func),$(BUILD)/$(1)/views/$(1)_func_$(PERIOD_150).sdc $(BUILD)/$(1)/views/$(1)_slow_func_$(PERIOD_150).lib $(BUILD)/$(1)/views/$(1)_min_period_$(PERIOD_150).txt,flow/block_views.tcl,VIEW=timing CORNER=slow MODE=func SDC_PERIOD=$(PERIOD_150))
endef

views-partition: route-channel
	$(call layout_stage,iqc_channel,6_5_views_layout,$(CHANNEL)/final.odb $(CHANNEL_SETTINGS),$(CHANNEL)/final_physical.v $(CHANNEL)/views/timing.v,flow/block_views.tcl,VIEW=layout)

views-top: route-top views-partition
	$(call top_views,mwanza_iqc,$(TOP_SETTINGS))

views-deep: route-deep views-partition
	$(call top_views,mwanza_iqc_deep,$(DEEP_SETTINGS))

# trunk reports
# A report is made again only when the content of a layout, a check script or the bench changes.
# The deep-capture top's checks work in a folder of their own (checks/checks.mk).
TRUNK_REPORT := $(CHECK_WORK)/trunk/trunk_report.txt
TRUNK_INPUTS = $(CHANNEL)/final.def $(TOP)/final.def $(wildcard $(CHANNEL)/final*.spef $(TOP)/final*.spef) $(PARTITION_LEF) \
	$(wildcard checks/trunk* checks/common.py checks/netlist.py) $(CHECK_BENCH)
DEEP_CHECK_WORK := $(BUILD)/checks/mwanza_iqc_deep
DEEP_TRUNK_REPORT := $(DEEP_CHECK_WORK)/trunk/trunk_report.txt
DEEP_TRUNK_INPUTS = $(CHANNEL)/final.def $(DEEP)/final.def $(wildcard $(CHANNEL)/final*.spef $(DEEP)/final*.spef) $(PARTITION_LEF) \
	$(wildcard checks/trunk* checks/common.py checks/netlist.py) $(CHECK_BENCH) flow/mwanza_iqc_deep/config.tcl

trunk-report: route-top
	$(STAMP) $(CHECK_WORK)/stamps/trunk --log $(CHECK_WORK)/trunk_report.log --inputs $(TRUNK_INPUTS) \
		--outputs $(TRUNK_REPORT) -- $(MAKE) --no-print-directory checks-trunk
	grep -q "^trunk: PASS" $(TRUNK_REPORT)

trunk-report-deep: route-deep
	$(STAMP) $(DEEP_CHECK_WORK)/stamps/trunk --log $(DEEP_CHECK_WORK)/trunk_report.log --inputs $(DEEP_TRUNK_INPUTS) \
		--outputs $(DEEP_TRUNK_REPORT) -- $(MAKE) --no-print-directory checks-trunk CHECK_TOP=mwanza_iqc_deep
	grep -q "^trunk: PASS" $(DEEP_TRUNK_REPORT)

# collection
# A level's SDC as written goes with the project's SDCs that it sources, under the same relative
# path, so that it reads as it stands from the level's folder.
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
for sourced in $$(sed -n 's|^[ \t]*source[ \t]\+\(constraints/[^ \t]*\)[ \t]*$$|\1|p' constraints/$(1)/*.sdc); do \
	mkdir -p $(HANDOFF)/$(1)/$$(dirname $$sourced) && cp $$sourced $(HANDOFF)/$(1)/$$sourced || exit 1; \
done
endef

# A top's trunk report and its functional constraints resolved at each grade, and shift's
# $(call handoff_top,LEVEL,TRUNK_REPORT)
define handoff_top
cp $(2) $(HANDOFF)/$(1)/
cp $(BUILD)/$(1)/views/$(1)_func_$(PERIOD_150).sdc $(HANDOFF)/$(1)/func_resolved.sdc
cp $(BUILD)/$(1)/views/$(1)_func.sdc $(HANDOFF)/$(1)/func_165_resolved.sdc
cp $(BUILD)/$(1)/views/$(1)_shift.sdc $(HANDOFF)/$(1)/shift_resolved.sdc
endef

# release 3.0's hand-off, from its own commit
# Release 3.0's make reads the period from its own default, so no variable given to this make
# reaches it. Its hand-off builds release 2.2's in turn, its manifest's reference, inside the same
# folder, and that one the releases before it, back to 1.3. Each of those takes its sources with
# git archive from inside an archive that has no repository, so GIT_DIR names this one.
$(HANDOFF_REFERENCE)/SHA256SUMS: MAKEOVERRIDES :=
$(HANDOFF_REFERENCE)/SHA256SUMS:
	rm -rf $(REFERENCE_BUILD)
	mkdir -p $(REFERENCE_BUILD)/source $(REFERENCE_BUILD)/build
	git archive $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE_BUILD)/source
	ln -s ../build $(REFERENCE_BUILD)/source/build
	env -u CLK_DSP_PERIOD GIT_DIR=$$(git rev-parse --path-format=absolute --git-common-dir) \
		$(MAKE) -C $(REFERENCE_BUILD)/source --no-print-directory handoff \
		HANDOFF=build/handoff-$(REFERENCE_RELEASE) THREADS=$(THREADS)

handoff-reference: $(HANDOFF_REFERENCE)/SHA256SUMS

# The layout and its models must be at the faster grade's period.
handoff-period:
	test "$(CLK_DSP_PERIOD)" = "$(PERIOD_165)" || { echo "handoff: release $(RELEASE) is built at clk_dsp $(PERIOD_165) ns"; exit 1; }

# One set of timing models serves both grades, so each top's slow func model must come out the same
# at the slower grade's period. The views check must still refuse its bad input. It then reads each
# top's collected files, and its output goes with them.
handoff: handoff-period gds-channel views gds-top views-top gds-deep views-deep trunk-report trunk-report-deep \
		checks-views-bad handoff-reference
	cmp $(TOP)/views/mwanza_iqc_slow_func.lib $(TOP)/views/mwanza_iqc_slow_func_$(PERIOD_150).lib
	cmp $(DEEP)/views/mwanza_iqc_deep_slow_func.lib $(DEEP)/views/mwanza_iqc_deep_slow_func_$(PERIOD_150).lib
	rm -rf $(HANDOFF)
	$(call handoff_level,iqc_channel)
	$(call handoff_level,mwanza_iqc)
	$(call handoff_top,mwanza_iqc,$(TRUNK_REPORT))
	$(call handoff_level,mwanza_iqc_deep)
	$(call handoff_top,mwanza_iqc_deep,$(DEEP_TRUNK_REPORT))
	set -o pipefail; $(MAKE) -s --no-print-directory checks-views | tee $(HANDOFF)/mwanza_iqc/views_check.txt
	set -o pipefail; $(MAKE) -s --no-print-directory checks-views CHECK_TOP=mwanza_iqc_deep \
		| tee $(HANDOFF)/mwanza_iqc_deep/views_check.txt
	python3 flow/handoff_manifest.py $(HANDOFF) --release $(RELEASE) --model-period $(CLK_DSP_PERIOD) \
		--reference $(REFERENCE_RELEASE) $(HANDOFF_REFERENCE)
