# ----------------------------------------------------------------------------
# timing.mk
# Flat timing and clock checks through the hierarchy
# ----------------------------------------------------------------------------

TIMING_DIR     ?= $(BUILD)/checks/timing
TIMING_THREADS ?= 2
TIMING_KIT     := $(FLOW_HOME)/platforms/asap7

# ---- Inputs ----------------------------------------------------------------

# Each SPEF folder holds one file a corner (SS.spef, FF.spef). The
# partition's and the top's come from their sign-off runs.
TIMING_TOP_NETLIST   ?= $(BUILD)/dsa_top/final/dsa_top.v
TIMING_TOP_SPEF_DIR  ?= $(BUILD)/signoff/dsa_top/parasitics
TIMING_PART_NETLIST  ?= $(BUILD)/dsa_part/final/dsa_part.v
TIMING_PART_SPEF_DIR ?= $(BUILD)/signoff/dsa_part/parasitics

TIMING_MODES   := func shift
TIMING_CORNERS := SS FF

# Top constraints of each session, with {mode} and {corner} in the name
# replaced by the session's
TIMING_SDC ?= constraints/dsa_top_{mode}.sdc
timing_sdc  = $(subst {corner},$(1),$(subst {mode},$(2),$(TIMING_SDC)))

timing_libraries = $(call part_corner_libraries,$(1)) \
                   $(TIMING_KIT)/lib/NLDM/fakeram7_64x256.lib \
                   $(TIMING_KIT)/lib/NLDM/fakeram7_64x28.lib

TIMING_INPUTS = $(TIMING_TOP_NETLIST) $(TIMING_PART_NETLIST) \
                $(foreach corner,$(TIMING_CORNERS),$(TIMING_TOP_SPEF_DIR)/$(corner).spef \
                                                   $(TIMING_PART_SPEF_DIR)/$(corner).spef)

# ---- Stand-in top ----------------------------------------------------------

# Netlist and parasitics of the globally routed top, for development until
# the routed top exists. Point TIMING_TOP_NETLIST and TIMING_TOP_SPEF_DIR
# at $(TIMING_STANDIN_DIR) to use them.
TIMING_STANDIN_DB  ?= $(BUILD)/dsa_top/flow/results/asap7/dsa_top/base/5_1_grt.odb
TIMING_STANDIN_DIR := $(TIMING_DIR)/standin

.PHONY: timing-standin
timing-standin: $(TIMING_STANDIN_DIR)/dsa_top.v

$(TIMING_STANDIN_DIR)/dsa_top.v: $(TIMING_STANDIN_DB) checks/timing/top_standin.tcl
	@mkdir -p $(@D)
	STANDIN_DB=$< STANDIN_NETLIST=$@ STANDIN_SPEF=$(@D)/estimate.spef \
	STANDIN_LIBRARIES='$(call timing_libraries,SS)' RC_RULES=$(TIMING_KIT)/setRC.tcl \
	STANDIN_THREADS=$(TIMING_THREADS) \
	  $(LAYOUT_SHELL) checks/timing/top_standin.tcl > $(@D)/standin.log 2>&1 \
	  || { tail -n 20 $(@D)/standin.log; rm -f $@; false; }
	for corner in $(TIMING_CORNERS); do cp $(@D)/estimate.spef $(@D)/$$corner.spef; done
	rm $(@D)/estimate.spef

# ---- Flat timing -----------------------------------------------------------

# $(call flat_session,CORNER,MODE) times one corner in one mode and sets
# failed, so that every session runs before the target fails
flat_session = log=$(TIMING_DIR)/flat/$(1)_$(2).log; \
  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(call timing_sdc,$(1),$(2)) \
  FLAT_LIBRARIES='$(call timing_libraries,$(1))' \
  FLAT_REPORTS=$(TIMING_DIR)/flat FLAT_THREADS=$(TIMING_THREADS) \
  TOP_NETLIST=$(TIMING_TOP_NETLIST) TOP_SPEF=$(TIMING_TOP_SPEF_DIR)/$(1).spef \
  PART_NETLIST=$(TIMING_PART_NETLIST) PART_SPEF=$(TIMING_PART_SPEF_DIR)/$(1).spef \
    $(LAYOUT_SHELL) checks/timing/flat_timing.tcl > $$log 2>&1 || failed=1; \
  grep -E '^flat |ERROR' $$log || { echo "no result in $$log"; failed=1; };

.PHONY: check-flat-timing
check-flat-timing: $(TIMING_INPUTS)
	@mkdir -p $(TIMING_DIR)/flat
	@failed=0; \
	$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(call flat_session,$(corner),$(mode)))) \
	[ $$failed = 0 ] || { echo "Flat timing failed; reports in $(TIMING_DIR)/flat"; false; }

# ---- Clock through the hierarchy -------------------------------------------

.PHONY: check-hierarchy-clock
check-hierarchy-clock: $(TIMING_TOP_NETLIST) $(TIMING_PART_NETLIST) \
                       $(TIMING_TOP_SPEF_DIR)/SS.spef $(TIMING_PART_SPEF_DIR)/SS.spef
	@mkdir -p $(TIMING_DIR)/clock
	@FLAT_CORNER=SS FLAT_SDC=constraints/dsa_top_func.sdc \
	FLAT_LIBRARIES='$(call timing_libraries,SS)' FLAT_THREADS=$(TIMING_THREADS) \
	TOP_NETLIST=$(TIMING_TOP_NETLIST) TOP_SPEF=$(TIMING_TOP_SPEF_DIR)/SS.spef \
	PART_NETLIST=$(TIMING_PART_NETLIST) PART_SPEF=$(TIMING_PART_SPEF_DIR)/SS.spef \
	CLOCK_LISTING=$(TIMING_DIR)/clock/arrivals.txt \
	  $(LAYOUT_SHELL) checks/timing/hierarchy_clock.tcl > $(TIMING_DIR)/clock/clock.log 2>&1 \
	  || { grep -q '^clock insertion' $(TIMING_DIR)/clock/clock.log \
	       && sed -n '/^clock insertion/,$$p' $(TIMING_DIR)/clock/clock.log \
	       || tail -n 4 $(TIMING_DIR)/clock/clock.log; false; }
	@sed -n '/^clock insertion/,$$p' $(TIMING_DIR)/clock/clock.log
