# Release 1.2: the symmetric output clamp as a metal-only ECO on release 1.1's routed partition
# (eco/README.rst). Release 1.1 stays what make flow builds; everything of 1.2 is built under
# $(ECO_SRC) and the ECO levels' folders.

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
# what the patched copy holds: the sources of the design, its bench, model and cases, and the
# scripts that build and check them
ECO_COPY := Makefile rtl tb model tests sim designs constraints flow tools checks doc

.PHONY: eco-src eco-sim eco-model-test

# The copy is made afresh in a scratch folder and then synchronised by content, so that files whose
# content did not change keep their dates and nothing downstream is redone for them.
eco-src:
	@rm -rf $(BUILD)/eco/src.new && mkdir -p $(BUILD)/eco/src.new $(ECO_SRC)
	@cp -a $(ECO_COPY) $(BUILD)/eco/src.new/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(BUILD)/eco/src.new < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@rsync -a --checksum --delete --exclude /build $(BUILD)/eco/src.new/ $(ECO_SRC)/
	@rm -rf $(BUILD)/eco/src.new
	@echo "eco: $(ECO_SRC) holds release 1.1's sources with $(words $(ECO_PATCHES)) patches"

# the patched copy's bench and model, each built in the copy's own build folder
eco-sim: eco-src
	$(MAKE) -C $(ECO_SRC) --no-print-directory sim BUILD=build THREADS=$(THREADS)

eco-model-test: eco-src
	$(MAKE) -C $(ECO_SRC) --no-print-directory model-test BUILD=build

# synthesis of the patched RTL, for sign-off's comparison of the ECO netlists (files.synth)
ECO_CHANNEL := $(BUILD)/iqc_channel_eco
ECO_TOP := $(BUILD)/mwanza_iqc_eco
ECO_CHANNEL_RTL = $(addprefix $(ECO_SRC)/,$(CHANNEL_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-synth eco-synth-channel eco-synth-top
eco-synth-channel: eco-src
	$(call synth_stage,iqc_channel,$(ECO_CHANNEL_RTL),SYNTH_BLACKBOX= SYNTH_PARAMETERS=IMAGE_TAPS=$(IMAGE_TAPS),$(ECO_CHANNEL))

eco-synth-top: eco-src
	$(call synth_stage,mwanza_iqc,$(ECO_TOP_RTL),SYNTH_BLACKBOX=iqc_channel SYNTH_PARAMETERS=,$(ECO_TOP))

eco-synth: eco-synth-channel eco-synth-top

# the ECO on release 1.1's routed partition, and its timing
ECO_CHANNEL_START := $(CHANNEL)/final.odb
ECO_CHANNEL_CHANGE := eco/iqc_channel.tcl

.PHONY: eco-channel-route eco-partition
eco-channel-route: route-channel eco-src
	$(call layout_stage,iqc_channel,7_eco,$(ECO_CHANNEL_START) $(ECO_CHANNEL_CHANGE) $(CHANNEL_SETTINGS),$(foreach file,final.odb final.def final.v final.spef final_slow.spef final_fast.spef,$(ECO_CHANNEL)/$(file)),flow/eco_metal.tcl,ECO_START=$(ECO_CHANNEL_START) ECO_CHANGE=$(ECO_CHANNEL_CHANGE),$(ECO_CHANNEL),$(ECO_CHANNEL))

# timing, GDS and views of the ECO partition
ECO_CHANNEL_FINAL := $(ECO_CHANNEL)/final.odb $(ECO_CHANNEL)/final_slow.spef $(ECO_CHANNEL)/final_fast.spef
ECO_PARTITION_VIEWS := $(ECO_CHANNEL)/iqc_channel.lef $(foreach corner,slow typ fast,$(ECO_CHANNEL)/iqc_channel_$(corner).lib)

.PHONY: eco-channel-timing eco-channel-gds eco-channel-views eco-channel-equivalence
eco-channel-timing: eco-channel-route
	$(call layout_stage,iqc_channel,6_2_timing_func,$(ECO_CHANNEL_FINAL) $(CHANNEL_SETTINGS),$(ECO_CHANNEL)/reports/6_final_func.summary,flow/report_final.tcl,$(REPAIR_CORNERS) MODE=func,$(ECO_CHANNEL),$(ECO_CHANNEL))
	$(call layout_stage,iqc_channel,6_2_timing_shift,$(ECO_CHANNEL_FINAL) $(CHANNEL_SETTINGS) constraints/iqc_channel/shift.sdc,$(ECO_CHANNEL)/reports/6_final_shift.summary,flow/report_final.tcl,$(REPAIR_CORNERS) MODE=shift,$(ECO_CHANNEL),$(ECO_CHANNEL))

eco-channel-gds: eco-channel-route
	$(call gds_stage,iqc_channel,$(KIT_LEF),$(KIT_GDS),$(ECO_CHANNEL))

# Each corner's view is written in a session of its own. The abstract must come out as release
# 1.1's, because the change keeps the pins, the outline and every layer that the abstract shows.
eco-channel-views: eco-channel-route
	$(call layout_stage,iqc_channel,6_4_views_slow,$(ECO_CHANNEL)/final.odb $(ECO_CHANNEL)/final_slow.spef $(CHANNEL_SETTINGS),$(ECO_CHANNEL)/iqc_channel_slow.lib $(ECO_CHANNEL)/iqc_channel.lef,flow/views.tcl,CORNER=slow,$(ECO_CHANNEL),$(ECO_CHANNEL))
	$(call layout_stage,iqc_channel,6_4_views_typ,$(ECO_CHANNEL)/final.odb $(ECO_CHANNEL)/final.spef $(CHANNEL_SETTINGS),$(ECO_CHANNEL)/iqc_channel_typ.lib,flow/views.tcl,CORNER=typ,$(ECO_CHANNEL),$(ECO_CHANNEL))
	$(call layout_stage,iqc_channel,6_4_views_fast,$(ECO_CHANNEL)/final.odb $(ECO_CHANNEL)/final_fast.spef $(CHANNEL_SETTINGS),$(ECO_CHANNEL)/iqc_channel_fast.lib,flow/views.tcl,CORNER=fast,$(ECO_CHANNEL),$(ECO_CHANNEL))
	@cmp $(CHANNEL)/iqc_channel.lef $(ECO_CHANNEL)/iqc_channel.lef \
		&& echo "eco: the partition's abstract equals release 1.1's" \
		|| { echo "eco: the partition's abstract differs from release 1.1's"; exit 1; }

# The proof takes the patched RTL's synthesis stages as hints.
eco-channel-equivalence: eco-channel-route eco-synth-channel
	$(call equivalence_at,iqc_channel,$(ECO_CHANNEL),$(ECO_CHANNEL_RTL),-G IMAGE_TAPS=$(IMAGE_TAPS),clk_dsp)

eco-partition: eco-channel-timing eco-channel-gds eco-channel-views

# the top at release 1.2
# The top's own database, DEF, netlist and parasitics are release 1.1's, copied into the ECO top's
# folder. It is timed on the ECO partition's views, and its GDS takes the ECO partition's GDS.
ECO_TOP_COPIED := final.odb final.def final.v final.spef final_slow.spef final_fast.spef
ECO_TOP_FINAL := $(ECO_TOP)/final.odb $(ECO_TOP)/final_slow.spef $(ECO_TOP)/final_fast.spef

.PHONY: eco-top-copy eco-top-timing eco-top-gds eco-block
eco-top-copy: route-top
	$(STAMP) $(ECO_TOP)/stamps/6_0_copy --log $(ECO_TOP)/logs/6_0_copy.log \
		--inputs $(addprefix $(TOP)/,$(ECO_TOP_COPIED)) --outputs $(addprefix $(ECO_TOP)/,$(ECO_TOP_COPIED)) -- \
		cp $(addprefix $(TOP)/,$(ECO_TOP_COPIED)) $(ECO_TOP)/

eco-top-timing: eco-top-copy eco-channel-views
	$(call layout_stage,mwanza_iqc,6_2_timing_func,$(ECO_TOP_FINAL) $(TOP_SETTINGS) $(ECO_PARTITION_VIEWS),$(ECO_TOP)/reports/6_final_func.summary,flow/report_final.tcl,$(REPAIR_CORNERS) MODE=func,$(ECO_TOP),$(ECO_CHANNEL))
	$(call layout_stage,mwanza_iqc,6_2_timing_shift,$(ECO_TOP_FINAL) $(TOP_SETTINGS) $(ECO_PARTITION_VIEWS),$(ECO_TOP)/reports/6_final_shift.summary,flow/report_final.tcl,$(REPAIR_CORNERS) MODE=shift,$(ECO_TOP),$(ECO_CHANNEL))

eco-top-gds: eco-top-copy eco-channel-gds eco-channel-views
	$(call gds_stage,mwanza_iqc,$(KIT_LEF) $(ECO_CHANNEL)/iqc_channel.lef,$(KIT_GDS) $(ECO_CHANNEL)/final.gds,$(ECO_TOP))

eco-block: eco-top-timing eco-top-gds

# the project's own checks on the ECO layout
# The checks take each level's layout from BUILD/LEVEL, so they run on a folder whose level folders
# are links to the ECO's, with the patched RTL and bench.
ECO_LAYOUT := $(BUILD)/eco/layout
ECO_CHECK_RTL = $(addprefix $(ECO_SRC)/,$(CHECK_RTL))
ECO_CHECK_BENCH = $(addprefix $(ECO_SRC)/,$(CHECK_BENCH))

.PHONY: eco-checks eco-checks-antenna eco-layout-links
eco-layout-links:
	mkdir -p $(ECO_LAYOUT)
	ln -sfn ../../iqc_channel_eco $(ECO_LAYOUT)/iqc_channel
	ln -sfn ../../mwanza_iqc_eco $(ECO_LAYOUT)/mwanza_iqc

eco-checks: eco-partition eco-block eco-layout-links
	$(MAKE) --no-print-directory checks BUILD=$(ECO_LAYOUT) CHECK_WORK=$(BUILD)/eco/checks \
		CHECK_RTL="$(ECO_CHECK_RTL)" CHECK_BENCH="$(ECO_CHECK_BENCH)"

# the stricter antenna deck on the ECO top's GDS, about 12 minutes
eco-checks-antenna: eco-block eco-layout-links
	$(MAKE) --no-print-directory checks-antenna BUILD=$(ECO_LAYOUT) CHECK_WORK=$(BUILD)/eco/checks

# The route check must refuse an ECO that moved a cell, left a net unrouted or broke the antenna
# rule.
.PHONY: check-eco-bad ci-eco
check-eco-bad: eco-channel-timing
	rm -rf $(BUILD)/tests/eco_bad
	mkdir -p $(BUILD)/tests/eco_bad
	cp -r $(ECO_CHANNEL)/logs $(ECO_CHANNEL)/reports $(BUILD)/tests/eco_bad/
	sed -i 's/^cells_moved .*/cells_moved 2/; s/^unrouted_nets .*/unrouted_nets 1/' $(BUILD)/tests/eco_bad/reports/7_eco.summary
	sed -i 's/Found 0 net violations/Found 3 net violations/' $(BUILD)/tests/eco_bad/logs/7_eco.log
	! python3 flow/check_route.py iqc_channel $(BUILD)/tests/eco_bad --eco --pending /dev/null > $(BUILD)/tests/eco_bad.log
	grep -q "FAIL: 7_eco: 2 cells moved" $(BUILD)/tests/eco_bad.log
	grep -q "FAIL: 7_eco: 1 unrouted nets" $(BUILD)/tests/eco_bad.log
	grep -q "FAIL: 7_eco: 3 nets break the antenna rule" $(BUILD)/tests/eco_bad.log
	@echo "check-eco-bad: refused as it must be"

# CI: the ECO stage on the partition built by ci-flow, its route check and its proof
ci-eco: eco-channel-timing check-eco-bad
	python3 flow/check_route.py iqc_channel $(ECO_CHANNEL) --eco
	$(MAKE) --no-print-directory eco-channel-equivalence

# slack of the changed paths, before the ECO (release 1.1's partition) and after it
ECO_ENDPOINTS := u_wl_fir.out_i\[0\]\$$_DFF_PN0_/D u_wl_fir.out_q\[0\]\$$_DFF_PN0_/D
# $(call eco_paths,RESULTS,NAME)
define eco_paths
$(STAMP) $(ECO_CHANNEL)/stamps/7_eco_paths_$(2) --log $(ECO_CHANNEL)/logs/7_eco_paths_$(2).log \
	--inputs $(1)/final.odb $(1)/final_slow.spef $(1)/final_fast.spef $(CHANNEL_SETTINGS) flow/eco_paths.tcl \
	--outputs $(ECO_CHANNEL)/reports/7_eco_paths_$(2).txt -- \
	env LEVEL=iqc_channel RESULTS=$(1) $(REPAIR_CORNERS) MODE=func ECO_ENDPOINTS="$(ECO_ENDPOINTS)" \
	ECO_PATHS_REPORT=$(ECO_CHANNEL)/reports/7_eco_paths_$(2).txt $(PNR) flow/eco_paths.tcl
endef

.PHONY: eco-channel-paths
eco-channel-paths: eco-channel-route
	$(call eco_paths,$(CHANNEL),before)
	$(call eco_paths,$(ECO_CHANNEL),after)

# picture of the ECO's area for runs/eco.rst: the routed nets and the four spare clusters
.PHONY: eco-image
eco-image: eco-channel-route
	env IMAGE_DEF=$(ECO_CHANNEL)/final.def ECO_SUMMARY=$(ECO_CHANNEL)/reports/7_eco.summary IMAGE_AREA="0 700 320 1120" \
		IMAGE_WIDTH=1200 IMAGE_PNG=$(ECO_CHANNEL)/eco_area.png $(VIEWER_GUI) flow/eco_image.tcl > $(ECO_CHANNEL)/logs/image_eco.log 2>&1
	convert $(ECO_CHANNEL)/eco_area.png -resize 800x800 -colors 64 -strip runs/iqc_channel_eco_area.png
