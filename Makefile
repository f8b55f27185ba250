# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points of the block
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
SIGNOFF     ?= signoff

# Commit of this checkout, marked when a tracked file differs from it
SOURCE_COMMIT = $(shell git rev-parse --short=7 HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)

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
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

.PHONY: help test layout-test bench bench-part bench-top early floorplan-check reset-check signoff own-checks

help:
	@echo "make test       continuous-integration checks (bench, coverage and mutants, reset check, partition placement,"
	@echo "                equivalence, early sign-off)"
	@echo "make model      protocol model checking"
	@echo "make sim        every bench run of both levels in the four-state simulator"
	@echo "make signoff    both levels from a clean checkout to GDS, then the sign-off command and the own checks"
	@echo "make own-checks the project's own sign-off scripts on the partition and the top"
	@echo "make handoff    both levels built and packed into $(BUILD)/handoff, with a manifest each"

# The partition's bench and the layout checks run side by side, and the
# top's bench runs after them on four jobs, so that the three do not share
# the cores.
test:
	$(MAKE) --no-print-directory -j 2 bench-part layout-test
	$(MAKE) --no-print-directory bench-top

layout-test: reset-check part-place part-equivalence early floorplan-check

floorplan-check: part-check

# ----------------------------------------------------------------------------
# Function: design, bench, coverage and mutants at both levels
# ----------------------------------------------------------------------------

bench: bench-part bench-top

bench-part:
	$(SIGNOFF) run signoff/dsa_part.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_part_bench

bench-top:
	$(SIGNOFF) run signoff/dsa_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_top_bench

# Four-state reset check on the RTL of both levels
reset-check: check-reset-rtl-part check-reset-rtl-top

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------

# The top is synthesized here with the partition as a bare black box, so that
# this check does not wait for the partition's routed timing views.
early: part-place
	$(MAKE) --no-print-directory top-synth TOP_PART_LIB=
	$(SIGNOFF) run signoff/dsa_part.toml --early $(PART_PLACED_DEF) --out $(BUILD)/signoff/ci_part_early
	$(SIGNOFF) run signoff/dsa_top.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/ci_top_early

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Both levels are built to GDS and their hand-off views, and the sign-off
# command then runs on each, one at a time, followed by the project's own
# scripts. Each step runs even when an earlier one failed, and the target
# fails if any did.
OWN_CHECKS := check-scan check-reset check-utilization check-slvt check-corridors \
              check-ir-sum check-rules check-flat-timing check-hierarchy-clock

# With every core, the top's run ran out of the machine's 48 GB in
# release-5, so it runs on four.
TOP_SIGNOFF_JOBS ?= 4

# The top's run starts only where memory and swap together reach this
# figure, and is failed at once where they do not; the partition's run and
# the own checks run either way. runs/memory-1.rst gives the top's peak.
SIGNOFF_MEMORY_GB ?= 40

.PHONY: signoff-memory

signoff-memory:
	@total=$$(awk '/^(MemTotal|SwapTotal):/ {sum += $$2} END {print int(sum / 1048576)}' /proc/meminfo); \
	if [ "$$total" -lt $(SIGNOFF_MEMORY_GB) ]; then \
	  echo "memory and swap: $$total GB; the top's sign-off run needs $(SIGNOFF_MEMORY_GB) GB, and was not started"; exit 1; \
	fi

signoff: part-views
	$(MAKE) --no-print-directory top-final top-views
	failed=; \
	$(SIGNOFF) run signoff/dsa_part.toml || failed="$$failed dsa_part"; \
	if $(MAKE) --no-print-directory signoff-memory; then \
	  $(SIGNOFF) run signoff/dsa_top.toml -j $(TOP_SIGNOFF_JOBS) || failed="$$failed dsa_top"; \
	else \
	  failed="$$failed dsa_top"; \
	fi; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

own-checks:
	failed=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
