# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off folders of both levels and their read-back checks
# ----------------------------------------------------------------------------

HANDOFF_SOURCE   ?= $(BUILD)
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_COMMIT   ?= $(SOURCE_COMMIT)
HANDOFF_KIT      := $(FLOW_HOME)/platforms/asap7
HANDOFF_THREADS  ?= 4
PYTHON_EXE       ?= python3

# The top can be packed from another database and views folder. Its GDS
# and netlist are taken from the database's folder.
HANDOFF_TOP_DB           ?= $(HANDOFF_SOURCE)/dsa_top/final/dsa_top.odb
HANDOFF_TOP_VIEWS        ?= $(HANDOFF_SOURCE)/dsa_top/views
HANDOFF_TOP_COMMIT       ?= $(HANDOFF_COMMIT)
HANDOFF_TOP_VIEWS_COMMIT ?= $(HANDOFF_TOP_COMMIT)

HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := SS TT FF
HANDOFF_ARRIVALS ?= $(BUILD)/handoff_arrivals
SDC_PROCEDURES   ?= /opt/signoff/sdc.tcl

.PHONY: handoff handoff-pack check-handoff check-handoff-pins check-handoff-abstract check-handoff-route check-handoff-timing \
        check-handoff-sdc

# ----------------------------------------------------------------------------
# Build and pack
# ----------------------------------------------------------------------------

# The top is built after the partition's views, as for sign-off, so that
# both come from this checkout's commit.
handoff: part-views
	$(MAKE) --no-print-directory top-final top-views
	$(MAKE) --no-print-directory handoff-pack

# $(call handoff_arrivals,LEVEL,MODE,CORNER,DATABASE,SPEF,LIBRARIES) lists
# the reference registers that the constraints resolve on one final layout
handoff_arrivals = log=$(HANDOFF_ARRIVALS)/$(1)_$(2)_$(3).log; \
  ARRIVAL_DB=$(strip $(4)) ARRIVAL_SPEF=$(strip $(5)) ARRIVAL_LIBRARIES='$(strip $(6))' \
  ARRIVAL_SDC=constraints/$(1)_$(2).sdc ARRIVAL_THREADS=$(HANDOFF_THREADS) \
  ARRIVAL_OUTPUT=$(HANDOFF_ARRIVALS)/$(1)_$(2)_$(3).txt \
    $(LAYOUT_SHELL) flow/handoff/arrivals.tcl > $$log 2>&1 \
    || { tail -n 20 $$log; exit 1; }; \
  echo "$(1) $(2) $(3): $$(grep -E '^\S+ +[0-9.-]+ ps' $$log | tr -s ' ' | paste -sd ';')";

# Packs an already built folder: GDS, abstract, Liberty and SPEF of each
# corner, routed netlist, a manifest, and constraints for each mode and
# corner. The packed constraints carry the reference registers of the port
# budgets as this step resolves them, so they read no other file.
handoff-pack:
	@test -n '$(HANDOFF_RUN)' || { echo "HANDOFF_RUN must name the run"; false; }
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_ARRIVALS)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_arrivals,dsa_part,$(mode),$(corner),$(HANDOFF_SOURCE)/dsa_part/final/dsa_part.odb, \
	    $(HANDOFF_SOURCE)/dsa_part/views/dsa_part_$(corner).spef,$(call timing_libraries,$(corner))) \
	  $(call handoff_arrivals,dsa_top,$(mode),$(corner),$(HANDOFF_TOP_DB), \
	    $(HANDOFF_TOP_VIEWS)/dsa_top_$(corner).spef, \
	    $(call timing_libraries,$(corner)) $(HANDOFF_SOURCE)/dsa_part/views/dsa_part_$(corner).lib))) true
	$(PYTHON) flow/handoff/pack.py --build $(HANDOFF_SOURCE) --constraints constraints \
	  --procedures $(SDC_PROCEDURES) --arrivals $(HANDOFF_ARRIVALS) --rules $(HANDOFF_KIT)/rcx_patterns.rules \
	  --output $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)' --packed-by '$(SOURCE_COMMIT)' \
	  --top-database $(HANDOFF_TOP_DB) --top-views $(HANDOFF_TOP_VIEWS) \
	  --top-commit '$(HANDOFF_TOP_COMMIT)' --top-views-commit '$(HANDOFF_TOP_VIEWS_COMMIT)'

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

check-handoff: check-handoff-pins check-handoff-abstract check-handoff-route check-handoff-timing check-handoff-sdc

check-handoff-pins:
	failed=; \
	for level in dsa_part dsa_top; do \
	  $(PYTHON_EXE) checks/layout/lef_pins.py $(HANDOFF_KIT)/KLayout/asap7.lyt \
	    $(HANDOFF_DIR)/$$level/$$level.lef $(HANDOFF_DIR)/$$level/$$level.gds || failed=1; \
	done; \
	[ -z "$$failed" ]

# The top's abstract against its GDS: every drawn shape obstructed, and
# room for a wire only in the keep-out and on the reserved tracks
check-handoff-abstract:
	$(PYTHON_EXE) checks/layout/abstract_open.py $(HANDOFF_DIR)/dsa_top/dsa_top.lef $(HANDOFF_DIR)/dsa_top/dsa_top.gds \
	  --layer-map $(HANDOFF_KIT)/KLayout/asap7.lyt

# The core's side of the abstract: nets routed across it and into the
# keep-out by the router, in a die around the packed abstract
HANDOFF_ROUTE_DIR ?= $(BUILD)/checks/handoff_route

check-handoff-route:
	@mkdir -p $(HANDOFF_ROUTE_DIR)
	rm -f $(HANDOFF_ROUTE_DIR)/route_over.def $(HANDOFF_ROUTE_DIR)/route_drc.rpt
	ROUTE_PLATFORM=$(HANDOFF_KIT) ROUTE_ABSTRACT=$(abspath $(HANDOFF_DIR))/dsa_top/dsa_top.lef \
	ROUTE_TRACKS=flow/top/tracks.tcl ROUTE_DIR=$(abspath $(HANDOFF_ROUTE_DIR)) ROUTE_THREADS=$(HANDOFF_THREADS) \
	  $(LAYOUT_SHELL) flow/handoff/route_over.tcl > $(HANDOFF_ROUTE_DIR)/route_over.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_ROUTE_DIR)/route_over.log; false; }
	$(PYTHON) checks/layout/route_over.py $(HANDOFF_ROUTE_DIR)/route_over.def $(HANDOFF_ROUTE_DIR)/route_drc.rpt

# Flat timing of the packed netlists and parasitics, through the project's
# flat timing target, once with the project's constraints and once with the
# packed ones. That target takes one SPEF folder a level with a file named
# after each corner, so links to the packed files are made first.
#
# The two flat runs can differ on port paths. In a flat session the
# project's constraints take the register nearest the mean arrival at all
# registers, the partitions' included, as the top's reference, whereas
# sign-off and the packed files take the one nearest the mean of the top's
# own registers. check-handoff-sdc compares the two exactly, level by level.
HANDOFF_TIMING_DIR ?= $(BUILD)/checks/handoff

handoff_flat = $(MAKE) --no-print-directory check-flat-timing \
  TIMING_TOP_NETLIST=$(HANDOFF_DIR)/dsa_top/dsa_top.v TIMING_TOP_SPEF_DIR=$(HANDOFF_TIMING_DIR)/dsa_top \
  TIMING_PART_NETLIST=$(HANDOFF_DIR)/dsa_part/dsa_part.v TIMING_PART_SPEF_DIR=$(HANDOFF_TIMING_DIR)/dsa_part

check-handoff-timing:
	@for level in dsa_part dsa_top; do \
	  mkdir -p $(HANDOFF_TIMING_DIR)/$$level; \
	  for corner in $(TIMING_CORNERS); do \
	    ln -sfn $(abspath $(HANDOFF_DIR))/$$level/$${level}_$$corner.spef $(HANDOFF_TIMING_DIR)/$$level/$$corner.spef; \
	  done; \
	done
	@failed=0; \
	echo "Project constraints"; \
	$(handoff_flat) TIMING_DIR=$(HANDOFF_TIMING_DIR) || failed=1; \
	echo "Packed constraints"; \
	$(handoff_flat) TIMING_DIR=$(HANDOFF_TIMING_DIR)/packed \
	  TIMING_SDC='$(abspath $(HANDOFF_DIR))/dsa_top/dsa_top_{mode}_{corner}.sdc' || failed=1; \
	[ $$failed = 0 ]

# Each level timed on its own, as sign-off times it, in every mode and
# corner, once with the project's constraints and once with the packed file
# of that mode and corner. Every worst and total slack and every port's
# slack must be the same.
HANDOFF_SDC_DIR ?= $(HANDOFF_TIMING_DIR)/levels

HANDOFF_CASES = $(foreach level,dsa_part dsa_top,$(foreach mode,$(HANDOFF_MODES), \
                  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))

# $(call handoff_level_libraries,LEVEL,CORNER)
handoff_level_libraries = $(call timing_libraries,$(2)) \
  $(if $(filter dsa_top,$(1)),$(HANDOFF_DIR)/dsa_part/dsa_part_$(2).lib)

# $(call handoff_level,LEVEL,MODE,CORNER,KIND,SDC) times one level and sets
# failed, so that every session runs before the target fails
handoff_level = log=$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).$(4).log; \
  LEVEL_TOP=$(1) LEVEL_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v LEVEL_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
  LEVEL_SDC=$(strip $(5)) LEVEL_LIBRARIES='$(strip $(call handoff_level_libraries,$(1),$(3)))' \
  LEVEL_THREADS=$(HANDOFF_THREADS) LEVEL_FIGURES=$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).$(4).txt \
    $(LAYOUT_SHELL) checks/timing/level_slacks.tcl > $$log 2>&1 || { tail -n 5 $$log; failed=1; };

check-handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_DIR)
	@rm -f $(HANDOFF_SDC_DIR)/*.txt
	@failed=0; \
	$(foreach level,dsa_part dsa_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_level,$(level),$(mode),$(corner),project,constraints/$(level)_$(mode).sdc) \
	  $(call handoff_level,$(level),$(mode),$(corner),packed,$(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))) \
	$(PYTHON_EXE) checks/timing/compare_slacks.py $(HANDOFF_SDC_DIR) $(HANDOFF_CASES) || failed=1; \
	[ $$failed = 0 ]
