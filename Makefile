# Mwanza-IQC build

SHELL := /bin/bash
.DEFAULT_GOAL := all
ROOT := $(abspath .)
BUILD := build
THREADS ?= 8
# The sizing parameter lives in the RTL, and the model's cases follow it.
IMAGE_TAPS := $(shell sed -n 's/.*localparam int IMAGE_TAPS = \([0-9]*\);.*/\1/p' rtl/lib/iqc_config_pkg.sv)

-include tools/tools.mk
-include flow/flow.mk
-include tb/sim.mk
-include model/model.mk
-include checks/checks.mk

.PHONY: all
all: flow

# Hand-off views for chip integration
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: gds-channel views gds-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/iqc_channel $(HANDOFF)/mwanza_iqc
	cp $(BUILD)/iqc_channel/final.gds $(BUILD)/iqc_channel/final.v $(BUILD)/iqc_channel/final.spef \
		$(BUILD)/iqc_channel/final.def $(BUILD)/iqc_channel/final.odb \
		$(BUILD)/iqc_channel/iqc_channel.lef $(BUILD)/iqc_channel/iqc_channel_*.lib $(HANDOFF)/iqc_channel/
	cp constraints/iqc_channel/*.sdc $(HANDOFF)/iqc_channel/
	cp $(BUILD)/mwanza_iqc/final.gds $(BUILD)/mwanza_iqc/final.v $(BUILD)/mwanza_iqc/final.spef \
		$(BUILD)/mwanza_iqc/final.def $(BUILD)/mwanza_iqc/final.odb $(HANDOFF)/mwanza_iqc/
	cp constraints/mwanza_iqc/*.sdc $(HANDOFF)/mwanza_iqc/
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
