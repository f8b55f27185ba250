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
include tools/sim.mk
include tools/check_sim.mk
include checks/sim.mk
include checks/layout.mk
include checks/timing.mk

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

.PHONY: help test bench early floorplan-check

help:
	@echo "make test       continuous-integration checks (bench and mutants, partition placement, equivalence, early sign-off)"
	@echo "make model      protocol model checking"
	@echo "make sim        every bench run of both levels in the four-state simulator"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off command"

test: bench part-place part-equivalence early floorplan-check

floorplan-check: part-check

# ----------------------------------------------------------------------------
# Function: design, bench and mutants at both levels
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/dsa_part.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_part_bench
	$(SIGNOFF) run signoff/dsa_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_top_bench

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------

# The top is synthesized here with the partition as a bare black box, so that
# this check does not wait for the partition's routed timing views.
early: part-place
	$(MAKE) --no-print-directory top-synth TOP_PART_LIB=
	$(SIGNOFF) run signoff/dsa_part.toml --early $(PART_PLACED_DEF) --out $(BUILD)/signoff/ci_part_early
	$(SIGNOFF) run signoff/dsa_top.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/ci_top_early
