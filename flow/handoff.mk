# Hand-off of both levels for chip integration
#
#   make handoff               release 1.1 from build/iqc_channel and build/mwanza_iqc, in build/handoff
#   make handoff RELEASE=1.2   release 1.2 from build/iqc_channel_eco and build/mwanza_iqc_eco, in
#                              build/handoff-1.2, with every file compared with release 1.1's
#
# Release 1.2 is compared with the hand-off in HANDOFF_REFERENCE when it is given on the command
# line. Otherwise release 1.1's hand-off is made first, in build/handoff, and its stages run again
# only where their inputs changed.

RELEASE ?= 1.1
HANDOFF_CORNERS := slow typ fast

ifeq ($(RELEASE),1.1)
HANDOFF ?= $(BUILD)/handoff
else ifeq ($(RELEASE),1.2)
HANDOFF ?= $(BUILD)/handoff-1.2
else
$(error RELEASE must be 1.1 or 1.2, not $(RELEASE))
endif

# layout as built
# Release 1.2 runs the hand-off with BUILD=$(ECO_LAYOUT), whose level folders are links to the
# ECO's. A flow target there would synthesize, place and route release 1.1 again over the ECO, so
# each one stops at once. The ECO's own targets start from these or from eco-src, which stops too.
ifdef HANDOFF_AS_BUILT
HANDOFF_ROUTED :=
HANDOFF_LAYOUT :=
synth-channel place-channel route-channel gds-channel views synth-top place-top route-top gds-top eco-src: handoff-as-built
else
HANDOFF_ROUTED := route-top
HANDOFF_LAYOUT := gds-channel views gds-top
endif

.PHONY: views-top trunk-report handoff handoff-as-built handoff-reference

handoff-as-built:
	@echo "handoff: the levels in $(BUILD) are taken as built, and no flow stage may run on them"; exit 1

# block views
# The block's models are written flat, with the partitions' own netlists and parasitics, one
# session for each corner and mode. Each corner's model has every port's func arcs, on clk_dsp and
# clk_ring, and the scan ports' arcs on clk_scan from shift. The other ports keep no clk_scan arcs,
# because in shift every flop loads its scan input: their shift paths start or end at D pins that
# no flop loads, and would only have the chip time and repair hold on paths that carry nothing.
# $(call block_timing,CORNER,SPEF)
define block_timing
$(call layout_stage,mwanza_iqc,6_5_views_$(1)_func,$(TOP)/views/timing.v $(CHANNEL)/views/timing.v $(TOP)/$(2) $(CHANNEL)/$(2) flow/block.tcl constraints/mwanza_iqc/func.sdc,$(TOP)/views/mwanza_iqc_$(1)_func.lib $(if $(filter slow,$(1)),$(TOP)/views/mwanza_iqc_func.sdc),flow/block_views.tcl,VIEW=timing CORNER=$(1) MODE=func)
$(call layout_stage,mwanza_iqc,6_5_views_$(1)_shift,$(TOP)/views/timing.v $(CHANNEL)/views/timing.v $(TOP)/$(2) $(CHANNEL)/$(2) flow/block.tcl constraints/mwanza_iqc/shift.sdc,$(TOP)/views/mwanza_iqc_$(1)_shift.lib $(if $(filter slow,$(1)),$(TOP)/views/mwanza_iqc_shift.sdc),flow/block_views.tcl,VIEW=timing CORNER=$(1) MODE=shift)
$(STAMP) $(TOP)/stamps/6_5_views_$(1) --log $(TOP)/logs/6_5_views_$(1).log \
	--inputs $(TOP)/views/mwanza_iqc_$(1)_func.lib $(TOP)/views/mwanza_iqc_$(1)_shift.lib flow/handoff_liberty.py \
	--outputs $(TOP)/mwanza_iqc_$(1).lib -- \
	python3 flow/handoff_liberty.py $(TOP)/views/mwanza_iqc_$(1)_func.lib $(TOP)/views/mwanza_iqc_$(1)_shift.lib \
	$(TOP)/mwanza_iqc_$(1).lib --clock clk_scan --ports 'scan_in*' 'scan_out*'
endef

views-top: $(HANDOFF_ROUTED)
	$(call layout_stage,iqc_channel,6_5_views_layout,$(CHANNEL)/final.odb $(CHANNEL_SETTINGS),$(CHANNEL)/final_physical.v $(CHANNEL)/views/timing.v,flow/block_views.tcl,VIEW=layout)
	$(call layout_stage,mwanza_iqc,6_5_views_layout,$(TOP)/final.odb $(TOP_SETTINGS) $(PARTITION_VIEWS) flow/handoff_lef.py,$(TOP)/final_physical.v $(TOP)/views/timing.v $(TOP)/mwanza_iqc.lef,flow/block_views.tcl,VIEW=layout)
	$(call block_timing,slow,final_slow.spef)
	$(call block_timing,typ,final.spef)
	$(call block_timing,fast,final_fast.spef)

# trunk report
# The report is made again only when the content of a layout, a check script or the bench changes.
TRUNK_REPORT := $(CHECK_WORK)/trunk/trunk_report.txt
TRUNK_INPUTS = $(CHANNEL)/final.def $(TOP)/final.def $(wildcard $(CHANNEL)/final*.spef $(TOP)/final*.spef) $(PARTITION_LEF) \
	$(wildcard checks/trunk* checks/common.py checks/netlist.py) $(CHECK_BENCH)

trunk-report: $(HANDOFF_ROUTED)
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

# release 1.2
# The hand-off's own stages run again on the ECO's levels, with the patched bench for the trunk
# report and the check folder of eco-checks.
ifeq ($(RELEASE)$(HANDOFF_AS_BUILT),1.2)
handoff: eco-src eco-partition eco-block eco-layout-links $(if $(HANDOFF_REFERENCE),,handoff-reference)
	$(MAKE) --no-print-directory handoff HANDOFF_AS_BUILT=yes BUILD=$(ECO_LAYOUT) HANDOFF=$(HANDOFF) \
		HANDOFF_REFERENCE=$(or $(HANDOFF_REFERENCE),$(BUILD)/handoff) CHECK_WORK=$(BUILD)/eco/checks \
		CHECK_RTL="$(ECO_CHECK_RTL)" CHECK_BENCH="$(ECO_CHECK_BENCH)"

handoff-reference:
	$(MAKE) --no-print-directory handoff RELEASE=1.1 HANDOFF=$(BUILD)/handoff
else

# The views check must still refuse its bad input. It then reads the collected files, and its
# output goes with them.
handoff: $(HANDOFF_LAYOUT) views-top trunk-report checks-views-bad
	rm -rf $(HANDOFF)
	$(call handoff_level,iqc_channel)
	$(call handoff_level,mwanza_iqc)
	cp $(TRUNK_REPORT) $(HANDOFF)/mwanza_iqc/
	cp $(TOP)/views/mwanza_iqc_func.sdc $(HANDOFF)/mwanza_iqc/func_resolved.sdc
	cp $(TOP)/views/mwanza_iqc_shift.sdc $(HANDOFF)/mwanza_iqc/shift_resolved.sdc
	set -o pipefail; $(MAKE) -s --no-print-directory checks-views | tee $(HANDOFF)/mwanza_iqc/views_check.txt
	python3 flow/handoff_manifest.py $(HANDOFF) $(if $(HANDOFF_REFERENCE),--release $(RELEASE) --reference 1.1 $(HANDOFF_REFERENCE))
endif
