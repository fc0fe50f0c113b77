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
-include tests/arith/arith.mk
-include tests/proofs/proofs.mk
-include model/model.mk
-include checks/checks.mk

.PHONY: all
all: flow

# Hand-off views for chip integration
-include flow/handoff.mk

# Data slews of the routed levels
-include flow/slew.mk

# Release 2.1's files that the partition and base top keep
-include flow/digests.mk

# Trial layout of the faster grade
-include flow/grade.mk

# Metal-only ECOs on a routed level
-include eco/eco.mk
