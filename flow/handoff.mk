# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off folders of both levels and their read-back checks
# ----------------------------------------------------------------------------

HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_COMMIT ?= $(SOURCE_COMMIT)
HANDOFF_KIT    := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE     ?= python3

.PHONY: handoff handoff-pack check-handoff check-handoff-pins check-handoff-timing

# ----------------------------------------------------------------------------
# Build and pack
# ----------------------------------------------------------------------------

# The top is built after the partition's views, as for sign-off, so that
# both come from this checkout's commit.
handoff: part-views
	$(MAKE) --no-print-directory top-final top-views
	$(MAKE) --no-print-directory handoff-pack

# Packs an already built folder: GDS, abstract, Liberty and SPEF of each
# corner, routed netlist, mode constraints and a manifest for each level
handoff-pack:
	@test -n '$(HANDOFF_RUN)' || { echo "HANDOFF_RUN must name the run"; false; }
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) flow/handoff/pack.py --build $(HANDOFF_SOURCE) --constraints constraints \
	  --output $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)'

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

check-handoff: check-handoff-pins check-handoff-timing

check-handoff-pins:
	failed=; \
	for level in dsa_part dsa_top; do \
	  $(PYTHON_EXE) checks/layout/lef_pins.py $(HANDOFF_KIT)/KLayout/asap7.lyt \
	    $(HANDOFF_DIR)/$$level/$$level.lef $(HANDOFF_DIR)/$$level/$$level.gds || failed=1; \
	done; \
	[ -z "$$failed" ]

# Flat timing of the packed netlists and parasitics, through the project's
# flat timing target. That target takes one SPEF folder a level with a file
# named after each corner, so links to the packed files are made first.
HANDOFF_TIMING_DIR ?= $(BUILD)/checks/handoff

check-handoff-timing:
	@for level in dsa_part dsa_top; do \
	  mkdir -p $(HANDOFF_TIMING_DIR)/$$level; \
	  for corner in $(TIMING_CORNERS); do \
	    ln -sfn $(abspath $(HANDOFF_DIR))/$$level/$${level}_$$corner.spef $(HANDOFF_TIMING_DIR)/$$level/$$corner.spef; \
	  done; \
	done
	$(MAKE) --no-print-directory check-flat-timing TIMING_DIR=$(HANDOFF_TIMING_DIR) \
	  TIMING_TOP_NETLIST=$(HANDOFF_DIR)/dsa_top/dsa_top.v TIMING_TOP_SPEF_DIR=$(HANDOFF_TIMING_DIR)/dsa_top \
	  TIMING_PART_NETLIST=$(HANDOFF_DIR)/dsa_part/dsa_part.v TIMING_PART_SPEF_DIR=$(HANDOFF_TIMING_DIR)/dsa_part
