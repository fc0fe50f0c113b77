# Metal-only ECOs on a routed level, and the spares' pin access (eco/README.rst)

# Without a name the ECO is the scratch change that CI runs.
ECO_NAME ?= scratch
ECO_LEVEL ?= iqc_channel
SCRATCH_PATCH := eco/scratch/invert_out_i7.patch
SCRATCH_CHANGE := eco/scratch/invert_out_i7.tcl
ifeq ($(ECO_NAME),scratch)
ECO_PATCH ?= $(SCRATCH_PATCH)
ECO_CHANGE ?= $(SCRATCH_CHANGE)
endif
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_START ?= $(BUILD)/$(ECO_LEVEL)/final.odb
ECO_START_DIR = $(patsubst %/,%,$(dir $(ECO_START)))

# each level's settings, sources, proof and layout views
ECO_ROUTED_iqc_channel := route-channel
ECO_ROUTED_mwanza_iqc := route-top
ECO_SETTINGS_iqc_channel = $(CHANNEL_SETTINGS)
ECO_SETTINGS_mwanza_iqc = $(TOP_SETTINGS) $(PARTITION_VIEWS)
ECO_RTL_iqc_channel = $(CHANNEL_RTL)
ECO_RTL_mwanza_iqc = $(TOP_RTL)
ECO_SYNTH_iqc_channel = SYNTH_BLACKBOX= SYNTH_PARAMETERS=IMAGE_TAPS=$(IMAGE_TAPS)
ECO_SYNTH_mwanza_iqc = SYNTH_BLACKBOX=iqc_channel SYNTH_PARAMETERS=
ECO_PROOF_iqc_channel = -G IMAGE_TAPS=$(IMAGE_TAPS)
ECO_PROOF_mwanza_iqc = --blackbox iqc_channel
ECO_CLOCKS_iqc_channel := clk_dsp
ECO_CLOCKS_mwanza_iqc := clk_dsp clk_ring clk_scan
ECO_LEF_iqc_channel = $(KIT_LEF)
ECO_LEF_mwanza_iqc = $(KIT_LEF) $(CHANNEL)/iqc_channel.lef
ECO_GDS_iqc_channel = $(KIT_GDS)
ECO_GDS_mwanza_iqc = $(KIT_GDS) $(CHANNEL)/final.gds

ECO_SETTINGS = $(ECO_SETTINGS_$(ECO_LEVEL))
# A patch that adds a source file needs the whole list in ECO_RTL.
ECO_RTL ?= $(addprefix $(ECO_SRC)/,$(ECO_RTL_$(ECO_LEVEL)))
# The level is routed first only when the ECO starts from this build's own database.
ECO_START_TARGET = $(if $(filter $(BUILD)/$(ECO_LEVEL)/final.odb,$(ECO_START)),$(ECO_ROUTED_$(ECO_LEVEL)))
ECO_FINAL = $(ECO_DIR)/final.odb $(ECO_DIR)/final_slow.spef $(ECO_DIR)/final_fast.spef

.PHONY: eco-settings eco-src eco-sim eco-model-test eco-synth eco-route eco-timing eco-check eco-equivalence
.PHONY: eco-start-differs eco-views eco-gds eco-paths eco-image eco check-eco-bad ci-eco check-spares check-spares-bad

eco-settings:
	@test -n "$(ECO_SETTINGS)" || { echo "eco: ECO_LEVEL must be iqc_channel or mwanza_iqc, not $(ECO_LEVEL)"; exit 1; }
	@test -n "$(ECO_CHANGE)" || { echo "eco: ECO $(ECO_NAME) needs ECO_CHANGE, its change file"; exit 1; }
	@for file in $(ECO_CHANGE) $(ECO_PATCH); do test -f $$file || { echo "eco: no file $$file"; exit 1; }; done

# patched copy of the sources
# The copy is made afresh beside the last one and then synchronised by content, so files whose
# content did not change keep their dates.
ECO_COPY := Makefile rtl tb model tests sim designs constraints flow tools checks doc

eco-src: eco-settings
	@rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	@cp -a $(ECO_COPY) $(ECO_DIR)/src.new/
	@for patch in $(ECO_PATCH); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@rsync -a --checksum --delete --exclude /build $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new
	@echo "eco: $(ECO_SRC) holds the sources with $(words $(ECO_PATCH)) patches"

# the patched copy's bench and model, each in the copy's own build folder
eco-sim: eco-src
	$(MAKE) -C $(ECO_SRC) --no-print-directory sim BUILD=build THREADS=$(THREADS)

eco-model-test: eco-src
	$(MAKE) -C $(ECO_SRC) --no-print-directory model-test BUILD=build

# synthesis of the patched RTL, whose stages the proof takes as hints
eco-synth: eco-src
	$(call synth_stage,$(ECO_LEVEL),$(ECO_RTL),$(ECO_SYNTH_$(ECO_LEVEL)),$(ECO_DIR))

# the change on the routed level, and its timing
eco-route: eco-settings $(ECO_START_TARGET)
	$(call layout_stage,$(ECO_LEVEL),7_eco,$(ECO_START) $(ECO_CHANGE) $(ECO_SETTINGS) flow/spare_access.tcl,$(foreach file,final.odb final.def final.v final.spef final_slow.spef final_fast.spef,$(ECO_DIR)/$(file)),flow/eco_metal.tcl,ECO_START=$(ECO_START) ECO_CHANGE=$(ECO_CHANGE),$(ECO_DIR))

eco-timing: eco-route
	$(call layout_stage,$(ECO_LEVEL),6_2_timing_func,$(ECO_FINAL) flow/tree_budgets.tcl $(ECO_SETTINGS),$(ECO_DIR)/reports/6_final_func.summary,flow/report_final.tcl,$(REPAIR_CORNERS) MODE=func,$(ECO_DIR))
	$(call layout_stage,$(ECO_LEVEL),6_2_timing_shift,$(ECO_FINAL) flow/tree_budgets.tcl $(sort $(ECO_SETTINGS) constraints/$(ECO_LEVEL)/shift.sdc),$(ECO_DIR)/reports/6_final_shift.summary,flow/report_final.tcl,$(REPAIR_CORNERS) MODE=shift,$(ECO_DIR))

eco-check: eco-timing
	python3 flow/check_route.py $(ECO_LEVEL) $(ECO_DIR) --eco

# proof of the ECO netlist against the patched RTL
eco-equivalence: eco-route eco-synth
	$(call equivalence_at,$(ECO_LEVEL),$(ECO_DIR),$(ECO_RTL),$(ECO_PROOF_$(ECO_LEVEL)),$(ECO_CLOCKS_$(ECO_LEVEL)))

# The start's own netlist must fail the same proof, which shows that the patch changes the function
# and that the proof sees the change. An undecided proof is no refusal.
eco-start-differs: eco-synth $(ECO_START_TARGET)
	cp $(ECO_START_DIR)/final.v $(ECO_DIR)/start.v
	$(call equivalence_at,$(ECO_LEVEL),$(ECO_DIR),$(ECO_RTL),$(ECO_PROOF_$(ECO_LEVEL)),$(ECO_CLOCKS_$(ECO_LEVEL)),--netlist start.v) \
		> $(ECO_DIR)/logs/start_differs.log; test $$? -eq 1
	grep -q "^$(ECO_LEVEL): NOT-EQUIVALENT" $(ECO_DIR)/logs/start_differs.log
	@echo "eco-start-differs: the start's netlist fails the proof against the patched RTL"

eco: eco-check eco-equivalence

# Views of an ECO partition, each corner in a session of its own. The abstract must come out as the
# start's, because a metal-only change keeps the pins, the outline and every layer that it shows.
eco-views: eco-route $(if $(ECO_START_TARGET),views)
	@test $(ECO_LEVEL) = iqc_channel || { echo "eco-views: only the partition has views"; exit 1; }
	$(call layout_stage,iqc_channel,6_4_views_slow,$(ECO_DIR)/final.odb $(ECO_DIR)/final_slow.spef $(ECO_SETTINGS),$(ECO_DIR)/iqc_channel_slow.lib $(ECO_DIR)/iqc_channel.lef,flow/views.tcl,CORNER=slow,$(ECO_DIR),$(ECO_DIR))
	$(call layout_stage,iqc_channel,6_4_views_typ,$(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ECO_SETTINGS),$(ECO_DIR)/iqc_channel_typ.lib,flow/views.tcl,CORNER=typ,$(ECO_DIR),$(ECO_DIR))
	$(call layout_stage,iqc_channel,6_4_views_fast,$(ECO_DIR)/final.odb $(ECO_DIR)/final_fast.spef $(ECO_SETTINGS),$(ECO_DIR)/iqc_channel_fast.lib,flow/views.tcl,CORNER=fast,$(ECO_DIR),$(ECO_DIR))
	@cmp $(ECO_START_DIR)/iqc_channel.lef $(ECO_DIR)/iqc_channel.lef \
		&& echo "eco: the partition's abstract equals the start's" \
		|| { echo "eco: the partition's abstract differs from the start's"; exit 1; }

eco-gds: eco-route $(if $(filter mwanza_iqc,$(ECO_LEVEL)),gds-channel)
	$(call gds_stage,$(ECO_LEVEL),$(ECO_LEF_$(ECO_LEVEL)),$(ECO_GDS_$(ECO_LEVEL)),$(ECO_DIR))

# slack of the changed paths before the change (the start) and after it, through the new nets and
# at the endpoints given in ECO_ENDPOINTS
# $(call eco_paths,RESULTS,NAME)
define eco_paths
$(STAMP) $(ECO_DIR)/stamps/7_eco_paths_$(2) --log $(ECO_DIR)/logs/7_eco_paths_$(2).log \
	--inputs $(1)/final.odb $(1)/final_slow.spef $(1)/final_fast.spef $(ECO_SETTINGS) flow/eco_paths.tcl \
	--outputs $(ECO_DIR)/reports/7_eco_paths_$(2).txt -- \
	env LEVEL=$(ECO_LEVEL) RESULTS=$(1) PARTITION_RESULTS=$(CHANNEL) $(REPAIR_CORNERS) MODE=func ECO_ENDPOINTS='$(ECO_ENDPOINTS)' \
	ECO_PATHS_REPORT=$(ECO_DIR)/reports/7_eco_paths_$(2).txt $(PNR) flow/eco_paths.tcl
endef

eco-paths: eco-route
	$(call eco_paths,$(ECO_START_DIR),before)
	$(call eco_paths,$(ECO_DIR),after)

# picture of the ECO's area with the routed nets and the spares that it used (ECO_IMAGE_AREA, in
# um, overrides the area around them)
eco-image: eco-route
	env IMAGE_DEF=$(ECO_DIR)/final.def ECO_REPORT=$(ECO_DIR)/reports/7_eco IMAGE_AREA="$(ECO_IMAGE_AREA)" \
		IMAGE_WIDTH=1200 IMAGE_PNG=$(ECO_DIR)/eco_area.png PARTITION_LEF=$(CHANNEL)/iqc_channel.lef \
		$(VIEWER_GUI) flow/eco_image.tcl > $(ECO_DIR)/logs/image_eco.log 2>&1
	@test -s $(ECO_DIR)/eco_area.png || { echo "eco-image: no picture, see $(ECO_DIR)/logs/image_eco.log"; exit 1; }

# The route check must refuse an ECO that moved a cell, left a net unrouted or broke the antenna
# rule.
check-eco-bad: eco-timing
	rm -rf $(BUILD)/tests/eco_bad
	mkdir -p $(BUILD)/tests/eco_bad
	cp -r $(ECO_DIR)/logs $(ECO_DIR)/reports $(BUILD)/tests/eco_bad/
	sed -i 's/^cells_moved .*/cells_moved 2/; s/^unrouted_nets .*/unrouted_nets 1/' $(BUILD)/tests/eco_bad/reports/7_eco.summary
	sed -i 's/Found 0 net violations/Found 3 net violations/' $(BUILD)/tests/eco_bad/logs/7_eco.log
	! python3 flow/check_route.py $(ECO_LEVEL) $(BUILD)/tests/eco_bad --eco --pending /dev/null > $(BUILD)/tests/eco_bad.log
	grep -q "FAIL: 7_eco: 2 cells moved" $(BUILD)/tests/eco_bad.log
	grep -q "FAIL: 7_eco: 1 unrouted nets" $(BUILD)/tests/eco_bad.log
	grep -q "FAIL: 7_eco: 3 nets break the antenna rule" $(BUILD)/tests/eco_bad.log
	@echo "check-eco-bad: refused as it must be"

# CI: the scratch change on the routed partition, its route check and the check's refusal, and the
# proof both ways
ECO_SCRATCH := ECO_NAME=scratch ECO_LEVEL=iqc_channel ECO_PATCH=$(SCRATCH_PATCH) ECO_CHANGE=$(SCRATCH_CHANGE) \
	ECO_START=$(BUILD)/iqc_channel/final.odb

ci-eco:
	$(MAKE) --no-print-directory eco-check check-eco-bad eco-equivalence eco-start-differs $(ECO_SCRATCH)

# pin access of the spare cells on both routed levels
# $(call check_spares,LEVEL,LAYOUT,REPORT)
check_spares = env LEVEL=$(1) RESULTS=$(BUILD)/$(1) PARTITION_RESULTS=$(CHANNEL) SPARE_LAYOUT=$(2) \
	SPARE_REPORT=$(3) $(PNR) flow/check_spares.tcl

check-spares: route-channel route-top
	mkdir -p $(BUILD)/spares
	status=0; \
	$(call check_spares,iqc_channel,$(CHANNEL)/final.odb,$(BUILD)/spares/iqc_channel.txt) || status=1; \
	$(call check_spares,mwanza_iqc,$(TOP)/final.odb,$(BUILD)/spares/mwanza_iqc.txt) || status=1; \
	exit $$status

# The check must refuse a spare inverter whose output lies under another net's Metal2 wire, and
# pass the one beside it.
check-spares-bad:
	mkdir -p $(BUILD)/tests
	! $(call check_spares,iqc_channel,tests/cases/spares_bad/shut_output.def,$(BUILD)/tests/spares_bad.txt) > $(BUILD)/tests/spares_bad.log 2>&1
	grep -q "FAIL: spare_0_4/Y (sg13g2_inv_1 output) has no via position clear of other nets" $(BUILD)/tests/spares_bad.log
	grep -q "spares: cells 2, clusters 1, signal pins 4, without access 1" $(BUILD)/tests/spares_bad.log
	! grep -q "FAIL: spare_0_5" $(BUILD)/tests/spares_bad.log
	@echo "check-spares-bad: refused as it must be"
