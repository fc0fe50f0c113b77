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
