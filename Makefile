# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points of the block
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
SIGNOFF     ?= signoff

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/part.mk
include flow/top.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

.PHONY: help test bench early floorplan-check signoff

help:
	@echo "make test       continuous-integration checks (bench, partition to global placement, equivalence, early sign-off)"
	@echo "make model      protocol model checking"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off command"

test: bench part-place part-equivalence early floorplan-check

# ----------------------------------------------------------------------------
# Function: design and bench at both levels
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/dsa_part.toml --only lock,design,bench --out $(BUILD)/signoff/ci_part_bench
	$(SIGNOFF) run signoff/dsa_top.toml --only lock,design,bench --out $(BUILD)/signoff/ci_top_bench

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------

early: part-place top-synth
	$(SIGNOFF) run signoff/dsa_part.toml --early $(PART_PLACED_DEF)
	$(SIGNOFF) run signoff/dsa_top.toml --early $(TOP_SYNTH_NETLIST)
