# Synthesis and layout of the partition and the top, from RTL to GDS and the partition's views

# A stage reruns only when its command or the content of an input changes (flow/stamp.py).

STAMP := python3 flow/stamp.py
CHANNEL := $(BUILD)/iqc_channel
TOP := $(BUILD)/mwanza_iqc
DEEP := $(BUILD)/mwanza_iqc_deep

LIB_RTL ?= $(sort $(wildcard rtl/lib/*.sv))
CHANNEL_RTL ?= $(LIB_RTL) $(sort $(wildcard rtl/channel/*.sv))
TOP_RTL ?= $(CHANNEL_RTL) $(sort $(wildcard rtl/capture_256/*.sv rtl/top/*.sv))
DEEP_RTL ?= $(CHANNEL_RTL) $(sort $(wildcard rtl/capture_512/*.sv rtl/top/*.sv))

FLOW_COMMON := flow/load.tcl flow/wire_values.tcl flow/block.tcl flow/tracks.tcl flow/constraints.tcl flow/scale_rules.py $(LAYOUT_HOOKS) flow/block_diodes.tcl \
	flow/spares.tcl flow/decap.tcl
CHANNEL_SETTINGS := $(FLOW_COMMON) flow/iqc_channel/config.tcl constraints/iqc_channel/func.sdc
TOP_SETTINGS := $(FLOW_COMMON) flow/mwanza_iqc/config.tcl flow/mwanza_iqc/scan_clock.tcl flow/mwanza_iqc/ring_balance.tcl \
	constraints/mwanza_iqc/func.sdc constraints/mwanza_iqc/shift.sdc
# The deep-capture top takes the base top's settings and constraints, and changes some in its own.
# Its tree counts the partitions' registers in their netlist.
DEEP_SETTINGS := $(TOP_SETTINGS) flow/mwanza_iqc/floorplan.tcl flow/mwanza_iqc/pdn.tcl flow/mwanza_iqc_deep/config.tcl \
	constraints/mwanza_iqc_deep/func.sdc constraints/mwanza_iqc_deep/shift.sdc $(CHANNEL)/final.v
PARTITION_VIEWS := $(CHANNEL)/iqc_channel.lef $(foreach corner,slow typ fast,$(CHANNEL)/iqc_channel_$(corner).lib $(CHANNEL)/iqc_channel_$(corner).mean)

# clk_dsp period
# Release 2.0 is one layout per level, signed off at 150 MHz and at 165 MHz, so every stage builds
# and times it at the faster clock. The SDCs read the period from the environment, and it enters
# every stage's command, so a stage never passes for another period's. It is not exported: the
# 150 MHz sign-off reads the same SDCs and must take their own 6.667 ns.
CLK_DSP_PERIOD ?= 6.06
LAYOUT_PERIOD = CLK_DSP_PERIOD=$(CLK_DSP_PERIOD)

# Other placements of the same netlist show how far the results move with placement alone.
# PLACE_VARIANT=N draws the global placer's seed anew, for example make route-top BUILD=build/p2
# PLACE_VARIANT=2. It enters the command of global placement alone, and 0, the default, is the
# placer's own start, which the release takes.
PLACE_VARIANT ?= 0
PLACE_SEED = $(if $(filter-out 0,$(PLACE_VARIANT)),PLACE_VARIANT=$(PLACE_VARIANT))

# Repair after the clock tree works on the slow and the fast corner together.
REPAIR_CORNERS := CORNERS="slow fast"

# A level's stages run in BUILD/LEVEL, and an ECO (eco/eco.mk) gives a FOLDER of its own, with its
# own partition's views.
# $(call synth_stage,LEVEL,RTL,OPTIONS[,FOLDER,MORE_INPUTS])
define synth_stage
$(STAMP) $(or $(4),$(BUILD)/$(1))/stamps/1_synth --log $(or $(4),$(BUILD)/$(1))/logs/1_synth.log \
	--inputs $(2) constraints/$(1)/func.sdc $(5) $(SYNTH_SCRIPT) --outputs $(or $(4),$(BUILD)/$(1))/1_synth.v -- \
	env SYNTH_TOP=$(1) SYNTH_OUT=$(or $(4),$(BUILD)/$(1)) SYNTH_SDC=constraints/$(1)/func.sdc \
	SYNTH_FILES="$(2)" $(3) $(LAYOUT_PERIOD) $(SYNTH)
python3 flow/count_cells.py $(or $(4),$(BUILD)/$(1))/1_synth.v | tee $(or $(4),$(BUILD)/$(1))/1_synth_count.txt
endef

# $(call layout_stage,LEVEL,STAGE,INPUTS,OUTPUTS,SCRIPT,ENVIRONMENT[,FOLDER,PARTITION_FOLDER])
define layout_stage
$(STAMP) $(or $(7),$(BUILD)/$(1))/stamps/$(2) --log $(or $(7),$(BUILD)/$(1))/logs/$(2).log \
	--inputs $(3) $(5) --outputs $(4) -- \
	env LEVEL=$(1) RESULTS=$(or $(7),$(BUILD)/$(1)) PARTITION_RESULTS=$(or $(8),$(CHANNEL)) $(6) $(LAYOUT_PERIOD) $(PNR) $(5)
endef

# $(call place_stages,LEVEL,SETTINGS,PARTITION[,FLOORPLAN_ENVIRONMENT])
define place_stages
$(call layout_stage,$(1),2_1_floorplan,$(BUILD)/$(1)/1_synth.v $(2) $(3),$(BUILD)/$(1)/2_1_floorplan.odb,flow/$(1)/floorplan.tcl,$(4))
$(call layout_stage,$(1),2_2_scan,$(BUILD)/$(1)/2_1_floorplan.odb $(2) $(3),$(BUILD)/$(1)/2_2_scan.odb,flow/scan_swap.tcl)
$(call layout_stage,$(1),2_3_pdn,$(BUILD)/$(1)/2_2_scan.odb $(2) $(3),$(BUILD)/$(1)/2_3_pdn.odb,flow/$(1)/pdn.tcl,$(4))
$(call layout_stage,$(1),3_1_global,$(BUILD)/$(1)/2_3_pdn.odb $(2) $(3),$(BUILD)/$(1)/3_1_global.odb,flow/global_place.tcl,$(PLACE_SEED))
$(call layout_stage,$(1),3_2_scan,$(BUILD)/$(1)/3_1_global.odb $(2) $(3),$(BUILD)/$(1)/3_2_scan.odb,flow/scan_stitch.tcl)
$(call layout_stage,$(1),3_3_place,$(BUILD)/$(1)/3_2_scan.odb $(2) $(3),$(BUILD)/$(1)/3_3_place.odb $(BUILD)/$(1)/3_3_place.def,flow/legalize.tcl)
$(call layout_stage,$(1),3_4_timing_func,$(BUILD)/$(1)/3_3_place.odb $(2) $(3),$(BUILD)/$(1)/reports/3_place_func_slow.summary,flow/report_timing.tcl,MODE=func)
$(call layout_stage,$(1),3_4_timing_shift,$(BUILD)/$(1)/3_3_place.odb $(2) constraints/$(1)/shift.sdc $(3),$(BUILD)/$(1)/reports/3_place_shift_slow.summary,flow/report_timing.tcl,MODE=shift)
$(if $(4),env $(4)) python3 flow/check_floorplan.py $(1) $(BUILD)/$(1)/3_3_place.def $(if $(3),--partition-lef $(CHANNEL)/iqc_channel.lef)
endef

# $(call grt_stages,LEVEL,SETTINGS,PARTITION)
define grt_stages
$(call layout_stage,$(1),4_1_cts,$(BUILD)/$(1)/3_3_place.odb flow/tree_budgets.tcl $(2) $(3),$(BUILD)/$(1)/4_1_cts.odb $(BUILD)/$(1)/4_1_cts.def,flow/cts.tcl,$(REPAIR_CORNERS))
$(call layout_stage,$(1),5_1_grt,$(BUILD)/$(1)/4_1_cts.odb flow/spare_access.tcl flow/tree_budgets.tcl $(2) $(3),$(BUILD)/$(1)/5_1_grt.odb $(BUILD)/$(1)/5_1_grt.def,flow/global_route.tcl,$(REPAIR_CORNERS))
endef

# $(call route_stages,LEVEL,SETTINGS,PARTITION)
define route_stages
$(call grt_stages,$(1),$(2),$(3))
$(call layout_stage,$(1),5_2_route,$(BUILD)/$(1)/5_1_grt.odb $(2) $(3),$(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/5_2_route.def,flow/detail_route.tcl,$(REPAIR_CORNERS))
$(call layout_stage,$(1),6_1_final,$(BUILD)/$(1)/5_2_route.odb flow/tree_budgets.tcl $(2) $(3),$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final_slow.spef $(BUILD)/$(1)/final_fast.spef,flow/finish.tcl,$(REPAIR_CORNERS))
$(call layout_stage,$(1),6_2_timing_func,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_slow.spef $(BUILD)/$(1)/final_fast.spef flow/tree_budgets.tcl $(2) $(3),$(BUILD)/$(1)/reports/6_final_func.summary,flow/report_final.tcl,$(REPAIR_CORNERS) MODE=func)
$(call layout_stage,$(1),6_2_timing_shift,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_slow.spef $(BUILD)/$(1)/final_fast.spef flow/tree_budgets.tcl $(2) constraints/$(1)/shift.sdc $(3),$(BUILD)/$(1)/reports/6_final_shift.summary,flow/report_final.tcl,$(REPAIR_CORNERS) MODE=shift)
endef

# $(call gds_stage,LEVEL,LEF,GDS[,FOLDER])
define gds_stage
$(STAMP) $(or $(4),$(BUILD)/$(1))/stamps/6_3_gds --log $(or $(4),$(BUILD)/$(1))/logs/6_3_gds.log \
	--inputs $(or $(4),$(BUILD)/$(1))/final.def flow/gds.py $(2) $(3) --outputs $(or $(4),$(BUILD)/$(1))/final.gds -- \
	$(GDS_MERGE) flow/gds.py -rd def_file=$(or $(4),$(BUILD)/$(1))/final.def -rd out=$(or $(4),$(BUILD)/$(1))/final.gds \
	-rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(2)" -rd gds="$(3)"
endef

KIT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
DEEP_RAM := RM_IHPSG13_1P_512x32_c2_bm_bist
DEEP_KIT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(DEEP_RAM).lef
DEEP_KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(DEEP_RAM).gds

.PHONY: synth-channel place-channel route-channel gds-channel views synth-top place-top route-top gds-top
.PHONY: synth-deep place-deep route-deep grt-deep gds-deep early-deep check-floorplan-deep check-floorplan-deep-bad
.PHONY: check-tree-budgets-deep-bad images-deep power-sources-deep
.PHONY: flow eco-channel eco-top power-sources power-groups signoff ci-flow equivalence check-route-bad check-tree-budgets-bad early images check-floorplan-bad

# partition

synth-channel:
	$(call synth_stage,iqc_channel,$(CHANNEL_RTL),SYNTH_BLACKBOX= SYNTH_PARAMETERS=IMAGE_TAPS=$(IMAGE_TAPS))

place-channel: synth-channel
	$(call place_stages,iqc_channel,$(CHANNEL_SETTINGS),)

route-channel: place-channel
	$(call route_stages,iqc_channel,$(CHANNEL_SETTINGS),)

gds-channel: route-channel
	$(call gds_stage,iqc_channel,$(KIT_LEF),$(KIT_GDS))

# Each corner's view is written in a session of its own.
views: route-channel
	$(call layout_stage,iqc_channel,6_4_views_slow,$(CHANNEL)/final.odb $(CHANNEL)/final_slow.spef $(CHANNEL_SETTINGS),$(CHANNEL)/iqc_channel_slow.lib $(CHANNEL)/iqc_channel_slow.mean $(CHANNEL)/iqc_channel.lef,flow/views.tcl,CORNER=slow)
	$(call layout_stage,iqc_channel,6_4_views_typ,$(CHANNEL)/final.odb $(CHANNEL)/final.spef $(CHANNEL_SETTINGS),$(CHANNEL)/iqc_channel_typ.lib $(CHANNEL)/iqc_channel_typ.mean,flow/views.tcl,CORNER=typ)
	$(call layout_stage,iqc_channel,6_4_views_fast,$(CHANNEL)/final.odb $(CHANNEL)/final_fast.spef $(CHANNEL_SETTINGS),$(CHANNEL)/iqc_channel_fast.lib $(CHANNEL)/iqc_channel_fast.mean,flow/views.tcl,CORNER=fast)

# top

synth-top:
	$(call synth_stage,mwanza_iqc,$(TOP_RTL),SYNTH_BLACKBOX=iqc_channel SYNTH_PARAMETERS=)

place-top: synth-top views
	$(call place_stages,mwanza_iqc,$(TOP_SETTINGS),$(PARTITION_VIEWS))

route-top: place-top
	$(call route_stages,mwanza_iqc,$(TOP_SETTINGS),$(PARTITION_VIEWS))

gds-top: route-top gds-channel
	$(call gds_stage,mwanza_iqc,$(KIT_LEF) $(CHANNEL)/iqc_channel.lef,$(KIT_GDS) $(CHANNEL)/final.gds)

# deep-capture top
# The same partition under a strip with 512 x 32 capture RAMs. Its SDC sources the base top's.
# DEEP_PAIRS=side builds the trial arrangement, each channel's RAMs turned R90 side by side
# (flow/mwanza_iqc_deep/floorplan.tcl), and enters the floorplan's and grid's commands alone.
DEEP_PAIRS ?= stacked
DEEP_ARRANGEMENT = $(if $(filter-out stacked,$(DEEP_PAIRS)),DEEP_PAIRS=$(DEEP_PAIRS))

synth-deep:
	$(call synth_stage,mwanza_iqc_deep,$(DEEP_RTL),SYNTH_BLACKBOX=iqc_channel SYNTH_PARAMETERS= SYNTH_DEFINES=MWANZA_IQC_DEEP SYNTH_RAMS=$(DEEP_RAM),,constraints/mwanza_iqc/func.sdc)

place-deep: synth-deep views
	$(call place_stages,mwanza_iqc_deep,$(DEEP_SETTINGS),$(PARTITION_VIEWS),$(DEEP_ARRANGEMENT))

# through the global route, where floorplans are compared
grt-deep: place-deep
	$(call grt_stages,mwanza_iqc_deep,$(DEEP_SETTINGS),$(PARTITION_VIEWS))

route-deep: place-deep
	$(call route_stages,mwanza_iqc_deep,$(DEEP_SETTINGS),$(PARTITION_VIEWS))

gds-deep: route-deep gds-channel
	$(call gds_stage,mwanza_iqc_deep,$(DEEP_KIT_LEF) $(CHANNEL)/iqc_channel.lef,$(DEEP_KIT_GDS) $(CHANNEL)/final.gds)

early-deep: place-deep
	signoff run signoff/mwanza_iqc_deep.toml --early $(DEEP)/3_3_place.def

check-floorplan-deep: place-deep
	python3 flow/check_floorplan.py mwanza_iqc_deep $(DEEP)/3_3_place.def --partition-lef $(CHANNEL)/iqc_channel.lef

# The floorplan check must refuse a deep top whose pin bands are narrower than 48.66 um.
check-floorplan-deep-bad: views
	mkdir -p $(BUILD)/tests
	! python3 flow/check_floorplan.py mwanza_iqc_deep tests/cases/floorplan_bad/deep_pin_band.def \
		--partition-lef $(CHANNEL)/iqc_channel.lef > $(BUILD)/tests/floorplan_deep_bad.log
	test $$(grep -c "FAIL: channel [0-3]: pin bands 45.36 um under and 46.80 um between" $(BUILD)/tests/floorplan_deep_bad.log) -eq 4
	@echo "check-floorplan-deep-bad: refused as it must be"

# both levels through detailed routing
flow: route-channel route-top

# ECO on a routed level, only where sign-off still finds misses: it writes eco.odb, eco.def and
# eco.v beside final.*, and reads sign-off's extraction if that run left one.
# $(call eco_stage,LEVEL,SETTINGS,PARTITION)
define eco_stage
$(call layout_stage,$(1),7_eco,$(BUILD)/$(1)/final.odb flow/tree_budgets.tcl $(2) $(3),$(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.def,flow/eco.tcl,$(REPAIR_CORNERS) ECO_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/slow_1p08V_125C.spef)
endef

eco-channel: route-channel
	$(call eco_stage,iqc_channel,$(CHANNEL_SETTINGS),)

eco-top: route-top
	$(call eco_stage,mwanza_iqc,$(TOP_SETTINGS),$(PARTITION_VIEWS))

# sign-off: each level whole at 150 and 165 MHz, the partition first, then the project's own checks,
# the stricter antenna deck, the spare cells' pin access, the proof of each routed netlist against
# the RTL and the proofs of the surviving mutants, and last the same checks and proof on the
# deep-capture top
SIGNOFF_OUT := $(BUILD)/signoff-runs
SIGNOFF_CONFIGS := iqc_channel iqc_channel_165 mwanza_iqc mwanza_iqc_165 mwanza_iqc_deep mwanza_iqc_deep_165

signoff: gds-channel views gds-top gds-deep
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-antenna || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory equivalence || status=1; \
	$(MAKE) --no-print-directory mutant-proofs mutant-proofs-bad || status=1; \
	$(MAKE) --no-print-directory checks CHECK_TOP=mwanza_iqc_deep || status=1; \
	$(MAKE) --no-print-directory checks-antenna CHECK_TOP=mwanza_iqc_deep || status=1; \
	$(MAKE) --no-print-directory check-spares-deep || status=1; \
	$(MAKE) --no-print-directory equivalence-deep || status=1; \
	exit $$status

# Supply feed points for sign-off's static drop at both levels, from the routed top. The files are
# written beside the sign-off configurations, which include them.
power-sources: route-top
	python3 flow/power_sources.py $(TOP)/final.def $(CHANNEL)/iqc_channel.lef signoff

power-sources-deep: route-deep
	python3 flow/power_sources.py $(DEEP)/final.def $(CHANNEL)/iqc_channel.lef signoff --level mwanza_iqc_deep

# Full-load power of both levels by group, unit and clock branch, from their sign-off runs. Another
# folder's runs are named by the two run variables, for example those at 165 MHz:
# make power-groups POWER_CHANNEL_RUN=build/signoff-runs/iqc_channel_165 POWER_TOP_RUN=build/signoff-runs/mwanza_iqc_165
# The top's configuration gives the partitions' power and follows the top's run by name.
POWER_CHANNEL_RUN ?= $(SIGNOFF_OUT)/iqc_channel
POWER_TOP_RUN ?= $(SIGNOFF_OUT)/mwanza_iqc
POWER_TOP_CONFIG ?= signoff/$(notdir $(POWER_TOP_RUN)).toml
POWER_PARTITION_LEF ?= $(CHANNEL)/iqc_channel.lef

power-groups:
	mkdir -p $(BUILD)/power
	python3 flow/power_groups.py $(POWER_CHANNEL_RUN)/layout/final.def $(POWER_CHANNEL_RUN) --lef $(KIT_LEF) \
		--out $(BUILD)/power/$(notdir $(POWER_CHANNEL_RUN)).txt
	python3 flow/power_groups.py $(POWER_TOP_RUN)/layout/final.def $(POWER_TOP_RUN) --lef $(KIT_LEF) \
		$(POWER_PARTITION_LEF) --config $(POWER_TOP_CONFIG) --out $(BUILD)/power/$(notdir $(POWER_TOP_RUN)).txt
	cat $(BUILD)/power/$(notdir $(POWER_CHANNEL_RUN)).txt $(BUILD)/power/$(notdir $(POWER_TOP_RUN)).txt

# CI: both levels and the deep-capture top through detailed routing, held to the flow's bar, then
# each routed netlist proved equal to the RTL
ci-flow: flow route-deep check-cut-resistances-bad check-route-bad check-tree-budgets-bad check-tree-budgets-deep-bad check-floorplan-deep-bad
	status=0; \
	python3 flow/check_route.py iqc_channel $(CHANNEL) || status=1; \
	python3 flow/check_route.py mwanza_iqc $(TOP) || status=1; \
	python3 flow/check_route.py mwanza_iqc_deep $(DEEP) || status=1; \
	exit $$status
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory equivalence-deep

equivalence: flow
	$(call equivalence,iqc_channel,$(CHANNEL_RTL),-G IMAGE_TAPS=$(IMAGE_TAPS),clk_dsp)
	$(call equivalence,mwanza_iqc,$(TOP_RTL),--blackbox iqc_channel,clk_dsp clk_ring clk_scan)

# the deep-capture top's routed netlist against its RTL, read with its define
.PHONY: equivalence-deep check-spares-deep
equivalence-deep: route-deep
	$(call equivalence,mwanza_iqc_deep,$(DEEP_RTL),--blackbox iqc_channel,clk_dsp clk_ring clk_scan,--defines MWANZA_IQC_DEEP)

# pin access of the deep-capture top's spare cells
check-spares-deep: route-deep
	mkdir -p $(BUILD)/spares
	$(call check_spares,mwanza_iqc_deep,$(DEEP)/final.odb,$(BUILD)/spares/mwanza_iqc_deep.txt)

# The cut check must stop a stage that times or extracts with the platform's cut resistances.
.PHONY: check-cut-resistances-bad
check-cut-resistances-bad:
	mkdir -p $(BUILD)/tests
	env LEVEL=iqc_channel RESULTS=$(CHANNEL) $(PNR) flow/wire_values_bad.tcl > $(BUILD)/tests/cut_resistances_bad.log 2>&1 \
		|| { tail -5 $(BUILD)/tests/cut_resistances_bad.log; exit 1; }
	grep -q "^refused: cut resistances: the database differs from the technology LEF" $(BUILD)/tests/cut_resistances_bad.log
	@echo "check-cut-resistances-bad: refused as it must be"

# The route check must refuse a layout with negative slack, a constraint that matches nothing, and
# overflow in the final global route.
# The tree's budget check refuses a plan that the partition's tree does not meet.
check-tree-budgets-bad: route-channel
	mkdir -p $(BUILD)/tests/tree_budgets_bad
	env LEVEL=iqc_channel RESULTS=$(CHANNEL) BAD_RESULTS=$(BUILD)/tests/tree_budgets_bad $(REPAIR_CORNERS) $(LAYOUT_PERIOD) \
		$(PNR) flow/tree_budgets_bad.tcl > $(BUILD)/tests/tree_budgets_bad.log 2>&1 || { tail -5 $(BUILD)/tests/tree_budgets_bad.log; exit 1; }
	test $$(grep -c "^refused: tree budgets at 4_1_cts" $(BUILD)/tests/tree_budgets_bad.log) -eq 2
	@echo "check-tree-budgets-bad: refused as it must be"

# The same on the deep-capture top, whose reference is the whole block's mean.
check-tree-budgets-deep-bad: route-deep
	mkdir -p $(BUILD)/tests/tree_budgets_deep_bad
	env LEVEL=mwanza_iqc_deep RESULTS=$(DEEP) PARTITION_RESULTS=$(CHANNEL) BAD_RESULTS=$(BUILD)/tests/tree_budgets_deep_bad $(REPAIR_CORNERS) $(LAYOUT_PERIOD) \
		$(PNR) flow/tree_budgets_bad.tcl > $(BUILD)/tests/tree_budgets_deep_bad.log 2>&1 || { tail -5 $(BUILD)/tests/tree_budgets_deep_bad.log; exit 1; }
	test $$(grep -c "^refused: tree budgets at 4_1_cts" $(BUILD)/tests/tree_budgets_deep_bad.log) -eq 2
	@echo "check-tree-budgets-deep-bad: refused as it must be"

check-route-bad: route-channel
	rm -rf $(BUILD)/tests/route_bad
	mkdir -p $(BUILD)/tests/route_bad
	cp -r $(CHANNEL)/logs $(CHANNEL)/reports $(BUILD)/tests/route_bad/
	sed -i 's/^slack setup func slow .*/slack setup func slow -0.120/' $(BUILD)/tests/route_bad/reports/6_final_func.summary
	echo "[WARNING STA-0366] port 'adc_x' not found." >> $(BUILD)/tests/route_bad/logs/5_1_grt.log
	tac $(BUILD)/tests/route_bad/logs/5_1_grt.log | sed -E '0,/^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ \/ +[0-9]+ \/ +[0-9]+$$/s/[0-9]+$$/7/' | tac > $(BUILD)/tests/route_bad/grt.log
	mv $(BUILD)/tests/route_bad/grt.log $(BUILD)/tests/route_bad/logs/5_1_grt.log
	! python3 flow/check_route.py iqc_channel $(BUILD)/tests/route_bad --pending /dev/null > $(BUILD)/tests/route_bad.log
	grep -q "FAIL: setup/func/slow: slack -0.120 ns" $(BUILD)/tests/route_bad.log
	grep -q "FAIL: 5_1_grt: a constraint matches nothing" $(BUILD)/tests/route_bad.log
	grep -q "FAIL: 5_1_grt: the final global route overflows by 7 tracks" $(BUILD)/tests/route_bad.log
	@echo "check-route-bad: refused as it must be"

# early sign-off on each placed DEF
early: flow
	signoff run signoff/iqc_channel.toml --early $(CHANNEL)/3_3_place.def
	signoff run signoff/mwanza_iqc.toml --early $(TOP)/3_3_place.def

# layout pictures under runs/
# $(call picture,LEVEL,STAGE,NAME)
define picture
env LEVEL=$(1) IMAGE_DEF=$(BUILD)/$(1)/$(2).def IMAGE_PNG=$(BUILD)/$(1)/$(2).png IMAGE_WIDTH=1600 \
	PARTITION_LEF=$(CHANNEL)/iqc_channel.lef $(VIEWER) flow/image.tcl > $(BUILD)/$(1)/logs/image_$(2).log 2>&1
convert $(BUILD)/$(1)/$(2).png -resize 800x800 -colors 16 -strip runs/$(1)_$(3).png
endef

images: flow
	mkdir -p runs
	$(call picture,iqc_channel,3_3_place,placed)
	$(call picture,mwanza_iqc,3_3_place,placed)
	$(call picture,iqc_channel,final,routed)
	$(call picture,mwanza_iqc,final,routed)

images-deep: route-deep
	mkdir -p runs
	$(call picture,mwanza_iqc_deep,3_3_place,placed)
	$(call picture,mwanza_iqc_deep,final,routed)

# The floorplan check must refuse a partition with a RAM turned pins-up.
check-floorplan-bad:
	mkdir -p $(BUILD)/tests
	! python3 flow/check_floorplan.py iqc_channel tests/cases/floorplan_bad/flipped_ram.def > $(BUILD)/tests/floorplan_bad.log
	grep -q "FAIL: u_coef_ram_hi.u_macro in R0" $(BUILD)/tests/floorplan_bad.log
	@echo "check-floorplan-bad: refused as it must be"
