# -----------------------------------------------------------------------------
# Makefile  Picotee-ERS build, bench, flow and sign-off
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.DEFAULT_GOAL := help

BUILD       ?= build
THREADS     ?= 8
export TMPDIR ?= /tmp

# The release's RTL, model and testbench (release13.mk), which every
# sign-off run reads, and its reference netlist
RELEASE_DIR    := $(BUILD)/release_1_3
RELEASE_DESIGN := $(RELEASE_DIR)/design.json
REFERENCE_13   := $(RELEASE_DIR)/synth/1_synth.v

help:
	@echo "make bench      testbench through signoff (lock, design, bench)"
	@echo "make model      protocol models (rumur)"
	@echo "make place      flow through global and detailed placement"
	@echo "make ci         what CI runs"

include $(sort $(wildcard mk/*.mk))

.PHONY: help
