# -----------------------------------------------------------------------------
# Makefile  Picotee-ERS build, bench, flow and sign-off
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.DEFAULT_GOAL := help

BUILD       ?= build
THREADS     ?= 8
export TMPDIR ?= /tmp

help:
	@echo "make bench      testbench through signoff (lock, design, bench)"
	@echo "make model      protocol models (rumur)"
	@echo "make place      flow through global and detailed placement"
	@echo "make ci         what CI runs"

include $(sort $(wildcard mk/*.mk))

.PHONY: help
