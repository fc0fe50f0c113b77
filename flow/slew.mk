# Data slews of both routed levels at the slow corner in func (flow/slew_report.tcl)

# One layout per level serves both grades, and its slews do not depend on the period, so each level
# has one report. The setup slack beside each pin is at the period of the run. The target reads the
# routed databases as they stand and builds none of them.
SLEW_REPORT := $(BUILD)/slew_report.txt
SLEW_SCENE := CORNERS=slow MODE=func

.PHONY: slew-report
slew-report:
	$(call layout_stage,iqc_channel,6_6_slew,$(CHANNEL)/final.odb $(CHANNEL)/final.def $(CHANNEL)/final_slow.spef $(CHANNEL_SETTINGS),$(CHANNEL)/reports/slew.txt,flow/slew_report.tcl,$(SLEW_SCENE))
	$(call layout_stage,mwanza_iqc,6_6_slew,$(TOP)/final.odb $(TOP)/final.def $(TOP)/final_slow.spef $(TOP_SETTINGS) $(CHANNEL)/iqc_channel.lef $(CHANNEL)/iqc_channel_slow.lib,$(TOP)/reports/slew.txt,flow/slew_report.tcl,$(SLEW_SCENE))
	cat $(CHANNEL)/reports/slew.txt $(TOP)/reports/slew.txt > $(SLEW_REPORT)
	cat $(SLEW_REPORT)

# The deep-capture top beside sign-off's reading: its electrical check on the same layout, whose
# extraction the report also reads, and the worst pin by sign-off's own timer.
SLEW_SIGNOFF_DEEP := $(BUILD)/so-deep-el

.PHONY: slew-report-deep
slew-report-deep:
	signoff run signoff/mwanza_iqc_deep.toml --only electrical --out $(SLEW_SIGNOFF_DEEP)
	$(call layout_stage,mwanza_iqc_deep,6_6_slew,$(DEEP)/final.odb $(DEEP)/final.def $(DEEP)/final_slow.spef $(SLEW_SIGNOFF_DEEP)/parasitics/slow_1p08V_125C.spef $(DEEP_SETTINGS) $(CHANNEL)/iqc_channel.lef $(CHANNEL)/iqc_channel_slow.lib,$(DEEP)/reports/slew.txt,flow/slew_report.tcl,$(SLEW_SCENE) SIGNOFF_PARASITICS=$(SLEW_SIGNOFF_DEEP)/parasitics/slow_1p08V_125C.spef)
	{ cat $(DEEP)/reports/slew.txt; echo; echo "sign-off's own reading, func, slow corner:"; \
		grep -A3 "^Pin" $(SLEW_SIGNOFF_DEEP)/timing/func/slow_1p08V_125C/max_slew.rpt; } > $(BUILD)/slew_report_deep.txt
	cat $(BUILD)/slew_report_deep.txt
