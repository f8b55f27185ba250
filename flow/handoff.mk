# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off folders of both levels
# ----------------------------------------------------------------------------

HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_COMMIT ?= $(SOURCE_COMMIT)

.PHONY: handoff handoff-pack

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
