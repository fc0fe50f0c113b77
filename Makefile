# Mwanza-IQC build

SHELL := /bin/bash
.DEFAULT_GOAL := all
ROOT := $(abspath .)
BUILD := build
THREADS ?= 8
IMAGE_TAPS ?= 5

-include tools/tools.mk
-include flow/flow.mk
-include tb/sim.mk
-include model/model.mk
-include checks/checks.mk

.PHONY: all
all: flow
