# Hand-off views of the block against its netlist and flat timing, on the files that make handoff collects
# The models are timed at the layout's clk_dsp period, at which they were written.

# CHECK_TOP=mwanza_iqc_deep reads the deep-capture top's files.
VIEWS_TOP = $(HANDOFF)/$(CHECK_TOP)
VIEWS_PARTITION = $(HANDOFF)/iqc_channel
VIEWS_CASE := $(CHECK_CASES)/views

.PHONY: checks-views checks-views-bad

checks-views: checks-tools
	$(CHECK_PYTHON) checks/views.py --work $(CHECK_WORK)/views --tool "$(CHECK_TIMER)" --module $(CHECK_TOP) \
		--netlist $(VIEWS_TOP)/$(CHECK_TOP).v --physical-netlist $(VIEWS_TOP)/$(CHECK_TOP)_physical.v \
		--lef $(VIEWS_TOP)/$(CHECK_TOP).lef --liberty $(foreach corner,slow typ fast,$(VIEWS_TOP)/$(CHECK_TOP)_$(corner).lib) \
		--model $(VIEWS_TOP)/$(CHECK_TOP)_slow.lib \
		--top-def $(VIEWS_TOP)/$(CHECK_TOP).def --top-spef $(VIEWS_TOP)/$(CHECK_TOP)_slow.spef \
		--partition-def $(VIEWS_PARTITION)/iqc_channel.def --partition-spef $(VIEWS_PARTITION)/iqc_channel_slow.spef \
		--partition-lef $(VIEWS_PARTITION)/iqc_channel.lef --constraints $(VIEWS_TOP) --period $(CLK_DSP_PERIOD)

checks-views-bad: checks-tools
	$(call expect_failure,views,tone_req: clock to output against clk_dsp in func is 1.932 ns,\
		$(CHECK_PYTHON) checks/views.py --work $(CHECK_WORK)/bad/views --tool "$(CHECK_TIMER)" $(HIERARCHY_LAYOUT) \
		--netlist $(VIEWS_CASE)/mwanza_iqc.v --lef $(VIEWS_CASE)/mwanza_iqc.lef \
		--liberty $(VIEWS_CASE)/mwanza_iqc_slow.lib --model $(VIEWS_CASE)/mwanza_iqc_slow.lib --ports tone_ack tone_req \
		--period 6.06)
	grep -q "LEF mwanza_iqc.lef: rst_ring_n is missing" $(CHECK_WORK)/bad/views.log
	grep -q "LEF mwanza_iqc.lef: tone_ack is output, the netlist's is input" $(CHECK_WORK)/bad/views.log
	grep -q "tone_ack .* setup .* pass" $(CHECK_WORK)/bad/views.log
	grep -q "the slow model mwanza_iqc_slow.lib gives clk_dsp no minimum_period" $(CHECK_WORK)/bad/views.log
