# ----------------------------------------------------------------------------
# part.mk
# Partition build from synthesis to the final layout and views
# ----------------------------------------------------------------------------

# Each stage is keyed on the content of its inputs: a stamp named by their
# hash marks a stage as done, so dates never trigger a rebuild.

PART_DIR     ?= $(or $(BUILD),build)/dsa_part
PART_THREADS ?= 8
PART_SOURCES ?= rtl/common/dsa_pkg.sv \
                rtl/common/dsa_sram_256x128.sv \
                rtl/common/dsa_clock_gate.sv \
                $(sort $(wildcard rtl/part/*.sv))

PART_SDC     := constraints/dsa_part.sdc
PART_CONFIG  := flow/part/config.mk
PART_FLOORPLAN_FILES := $(addprefix flow/part/,config.mk tracks.tcl floorplan.tcl pins.tcl \
                          pdn.tcl rules.tcl scan.tcl check_floorplan.tcl)
PART_PLACE_FILES     := $(addprefix flow/part/,stitch.tcl ports.tcl repair.tcl report_place.tcl check_scan.tcl)
PART_CTS_FILES       := $(addprefix flow/part/,pre_cts.tcl post_cts.tcl report_timing.tcl)
PART_ROUTE_FILES     := $(addprefix flow/part/,pre_route.tcl post_route.tcl port_eco.tcl check_clock.tcl) flow/top/trunks.tcl \
                        $(PART_TRUNK_ROUTE_HOOK)
PART_VIEWS_FILES     := $(addprefix flow/part/,views.tcl)
PART_STAMPS  := $(PART_DIR)/stamps
PART_KIT     := $(FLOW_HOME)/platforms/asap7

PART_NETLIST    := $(PART_DIR)/synth/dsa_part.v
PART_PLACED_DEF := $(PART_DIR)/placed.def
PART_LEF        := $(PART_DIR)/dsa_part.lef
PART_FINAL_DIR  := $(PART_DIR)/final
PART_VIEWS_DIR  := $(PART_DIR)/views
PART_RESULTS    := $(PART_DIR)/flow/results/asap7/dsa_part/base
PART_LOGS       := $(PART_DIR)/flow/logs/asap7/dsa_part/base

# ---- Libraries -------------------------------------------------------------

# Synthesis maps to RVT and LVT at the slow corner, and layout may add SLVT.
PART_LIBRARIES := $(foreach vt,RVT LVT, \
    $(PART_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PART_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PART_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PART_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PART_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PART_MACRO_LIBRARY := $(PART_KIT)/lib/NLDM/fakeram_256x128.lib

# Timing at one corner (SS, TT or FF) with every flavour layout may use
part_corner_libraries = $(foreach vt,RVT LVT SLVT, \
    $(PART_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PART_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PART_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PART_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(PART_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(PART_MACRO_LIBRARY)
PART_TECH_LEF      := $(PART_KIT)/lef/asap7_tech_1x_201209.lef
PART_LEFS          := $(PART_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $(PART_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(PART_KIT)/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin, and the scan flops come in only by the swap.
PART_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
PART_SYNTH_DONT_USE  := $(PART_LAYOUT_DONT_USE) SDF*

# ---- Keys ------------------------------------------------------------------

hash = $(shell { cat $(1); echo '$(2)'; } | sha1sum | cut -c1-12)

PART_SYNTH_KEY     := $(call hash,$(PART_SOURCES) $(PART_SDC) $(TOOLS_DIR)/synth.tcl,$(PART_LIBRARIES) $(PART_SYNTH_DONT_USE) $(PART_NETLIST))
PART_FLOORPLAN_KEY := $(call hash,$(PART_FLOORPLAN_FILES),$(PART_SYNTH_KEY) $(PART_LAYOUT_DONT_USE))
PART_PLACE_KEY     := $(call hash,$(PART_PLACE_FILES),$(PART_FLOORPLAN_KEY))
PART_CTS_KEY       := $(call hash,$(PART_CTS_FILES),$(PART_PLACE_KEY))
PART_ROUTE_KEY     := $(call hash,$(PART_ROUTE_FILES),$(PART_CTS_KEY))
PART_FINAL_KEY     := $(call hash,/dev/null,$(PART_ROUTE_KEY) final)
PART_VIEWS_KEY     := $(call hash,$(PART_VIEWS_FILES),$(PART_FINAL_KEY))

# The platform sets the tracks and the cells to avoid after the design's
# settings are read, so these two are given on the command line.
PART_LAYOUT = $(LAYOUT_FLOW) \
              DESIGN_CONFIG=$(abspath $(PART_CONFIG)) \
              MAKE_TRACKS=$(abspath flow/part/tracks.tcl) \
              WORK_HOME=$(abspath $(PART_DIR))/flow \
              PART_BUILD=$(abspath $(PART_DIR)) \
              NUM_CORES=$(PART_THREADS) \
              TRUNK_ROUTE_HOOK=$(PART_TRUNK_ROUTE_HOOK) \
              DONT_USE_CELLS='$(PART_LAYOUT_DONT_USE)'

.PHONY: part-synth part-floorplan part-place part-abstract part-check \
        part-cts part-route part-final part-views
part-synth:     $(PART_STAMPS)/synth-$(PART_SYNTH_KEY)
part-floorplan: $(PART_STAMPS)/floorplan-$(PART_FLOORPLAN_KEY)
part-place:     $(PART_STAMPS)/place-$(PART_PLACE_KEY)
part-abstract:  $(PART_STAMPS)/abstract-$(PART_PLACE_KEY)
part-cts:       $(PART_STAMPS)/cts-$(PART_CTS_KEY)
part-route:     $(PART_STAMPS)/route-$(PART_ROUTE_KEY)
part-final:     $(PART_STAMPS)/final-$(PART_FINAL_KEY)
part-views:     $(PART_STAMPS)/views-$(PART_VIEWS_KEY)

# $(call part_timing,DATABASE,STAGE) writes the timing report of a stage
part_timing = STAGE_DB=$(1) STAGE=$(2) \
              SLOW_LIBRARIES='$(call part_corner_libraries,SS)' \
              FAST_LIBRARIES='$(call part_corner_libraries,FF)' \
              FLOW_SDC=$(PART_SDC) RC_RULES=$(PART_KIT)/setRC.tcl \
              EXTRACTION_RULES=$(PART_KIT)/rcx_patterns.rules \
              $(LAYOUT_SHELL) flow/part/report_timing.tcl > $(PART_DIR)/$(2)_timing.txt

# $(call part_clock_slew,DATABASE,SPEF) checks the register clock-pin slew at TT
part_clock_slew = CLOCK_DB=$(1) CLOCK_SPEF=$(2) \
                  CLOCK_LIBRARIES='$(call part_corner_libraries,TT)' \
                  FLOW_SDC=$(PART_SDC) RC_RULES=$(PART_KIT)/setRC.tcl \
                  $(LAYOUT_SHELL) flow/part/check_clock.tcl

# ---- Synthesis -------------------------------------------------------------

$(PART_STAMPS)/synth-%:
	rm -rf $(PART_STAMPS) $(PART_DIR)/flow $(PART_DIR)/synth/stages
	mkdir -p $(PART_STAMPS) $(dir $(PART_NETLIST))
	SYNTH_LIBRARIES='$(PART_LIBRARIES)' \
	SYNTH_MACRO_LIBRARY=$(PART_MACRO_LIBRARY) \
	SYNTH_LEFS='$(PART_LEFS)' \
	TECH_LEF=$(PART_TECH_LEF) \
	SYNTH_DONT_USE='$(PART_SYNTH_DONT_USE)' \
	SYNTH_THREADS=$(PART_THREADS) \
	SYNTH_STAGES=$(PART_DIR)/synth/stages \
	$(SYNTHESIZE) $(PART_NETLIST) $(PART_SDC) $(PART_SOURCES) > $(PART_DIR)/synth/synth.log 2>&1
	$(PART_LAYOUT) do-yosys do-1_synth
	touch $@

# ---- Floorplan -------------------------------------------------------------

$(PART_STAMPS)/floorplan-%: | $(PART_STAMPS)/synth-$(PART_SYNTH_KEY)
	rm -f $(PART_STAMPS)/floorplan-*
	$(PART_LAYOUT) do-floorplan
	FLOORPLAN_DB=$(PART_RESULTS)/2_floorplan.odb $(LAYOUT_SHELL) flow/part/check_floorplan.tcl
	touch $@

# ---- Placement -------------------------------------------------------------

$(PART_STAMPS)/place-%: | $(PART_STAMPS)/floorplan-$(PART_FLOORPLAN_KEY)
	rm -f $(PART_STAMPS)/place-* $(PART_STAMPS)/abstract-*
	$(PART_LAYOUT) do-place
	cp $(PART_RESULTS)/3_place.odb $(PART_DIR)/placed.odb
	ODB_FILE=$(PART_DIR)/placed.odb DEF_FILE=$(PART_PLACED_DEF) $(WRITE_DEF)
	PLACED_DB=$(PART_DIR)/placed.odb $(LAYOUT_SHELL) flow/part/check_scan.tcl
	PLACED_DB=$(PART_DIR)/placed.odb $(LAYOUT_SHELL) flow/part/report_place.tcl > $(PART_DIR)/placed.txt
	touch $@

# ---- Abstract --------------------------------------------------------------

$(PART_STAMPS)/abstract-%: | $(PART_STAMPS)/place-$(PART_PLACE_KEY)
	$(PART_LAYOUT) do-generate_abstract ABSTRACT_SOURCE=3_place
	cp $(PART_RESULTS)/dsa_part.lef $(PART_LEF)
	touch $@

# ---- Clock tree ------------------------------------------------------------

$(PART_STAMPS)/cts-%: | $(PART_STAMPS)/place-$(PART_PLACE_KEY)
	rm -f $(PART_STAMPS)/cts-*
	$(PART_LAYOUT) do-cts
	cp $(PART_RESULTS)/4_cts.odb $(PART_DIR)/cts.odb
	$(call part_timing,$(PART_DIR)/cts.odb,cts)
	PLACED_DB=$(PART_DIR)/cts.odb $(LAYOUT_SHELL) flow/part/report_place.tcl > $(PART_DIR)/cts.txt
	touch $@

# ---- Routing ---------------------------------------------------------------

# The global route is saved and reported before the detailed route starts.
$(PART_STAMPS)/route-%: | $(PART_STAMPS)/cts-$(PART_CTS_KEY)
	rm -f $(PART_STAMPS)/route-*
	$(PART_LAYOUT) do-5_1_grt
	cp $(PART_RESULTS)/5_1_grt.odb $(PART_DIR)/global_route.odb
	grep -E 'GRT-90(10|11|38)|GRT-0018|^(M[1-6]|Total) ' $(PART_LOGS)/5_1_grt.log > $(PART_DIR)/global_route.txt
	$(PART_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PART_RESULTS)/5_route.odb $(PART_DIR)/routed.odb
	grep -iE 'violations|elapsed' $(PART_LOGS)/5_2_route.log > $(PART_DIR)/routed.txt
	$(call part_timing,$(PART_DIR)/routed.odb,route)
	$(call part_clock_slew,$(PART_DIR)/routed.odb,$(PART_DIR)/routed.spef) > $(PART_DIR)/routed_clock.txt 2>&1 \
	  || { tail -n 8 $(PART_DIR)/routed_clock.txt; false; }
	touch $@

# ---- Final layout ----------------------------------------------------------

$(PART_STAMPS)/final-%: | $(PART_STAMPS)/route-$(PART_ROUTE_KEY)
	rm -f $(PART_STAMPS)/final-*
	$(PART_LAYOUT) do-finish
	$(PART_LAYOUT) do-gds
	mkdir -p $(PART_FINAL_DIR)
	cp $(PART_RESULTS)/6_final.odb $(PART_FINAL_DIR)/dsa_part.odb
	cp $(PART_RESULTS)/6_final.def $(PART_FINAL_DIR)/dsa_part.def
	cp $(PART_RESULTS)/6_final.gds $(PART_FINAL_DIR)/dsa_part.gds
	cp $(PART_RESULTS)/6_final.v   $(PART_FINAL_DIR)/dsa_part.v
	$(call part_timing,$(PART_FINAL_DIR)/dsa_part.odb,final)
	$(call part_clock_slew,$(PART_FINAL_DIR)/dsa_part.odb,$(PART_FINAL_DIR)/dsa_part.spef) > $(PART_DIR)/final_clock.txt 2>&1 \
	  || { tail -n 8 $(PART_DIR)/final_clock.txt; false; }
	PLACED_DB=$(PART_FINAL_DIR)/dsa_part.odb $(LAYOUT_SHELL) flow/part/report_place.tcl > $(PART_DIR)/final.txt
	touch $@

# ---- Views for the top -----------------------------------------------------

# Each timing view is written in a run of its own with one corner loaded, and
# from constraints without driving cells, which would count into every arc.
$(PART_STAMPS)/views-%: | $(PART_STAMPS)/final-$(PART_FINAL_KEY)
	rm -f $(PART_STAMPS)/views-*
	mkdir -p $(PART_VIEWS_DIR)
	grep -v '^set_driving_cell' $(PART_SDC) > $(PART_VIEWS_DIR)/views.sdc
	for corner in SS TT FF; do \
	  VIEW_DB=$(PART_FINAL_DIR)/dsa_part.odb VIEW_CORNER=$$corner \
	  VIEW_LIBRARIES="$(call part_corner_libraries,$${corner})" \
	  VIEW_SDC=$(PART_VIEWS_DIR)/views.sdc VIEW_DIR=$(PART_VIEWS_DIR) \
	  EXTRACTION_RULES=$(PART_KIT)/rcx_patterns.rules \
	  $(LAYOUT_SHELL) flow/part/views.tcl > $(PART_VIEWS_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# Files that other rules name, made by the stages above
$(PART_NETLIST):    | $(PART_STAMPS)/synth-$(PART_SYNTH_KEY) ; @true
$(PART_PLACED_DEF): | $(PART_STAMPS)/place-$(PART_PLACE_KEY) ; @true
$(PART_LEF):        | $(PART_STAMPS)/abstract-$(PART_PLACE_KEY) ; @true
$(PART_FINAL_DIR)/dsa_part.def: | $(PART_STAMPS)/final-$(PART_FINAL_KEY) ; @true
$(PART_FINAL_DIR)/dsa_part.gds: | $(PART_STAMPS)/final-$(PART_FINAL_KEY) ; @true
$(PART_VIEWS_DIR)/dsa_part_SS.lib: | $(PART_STAMPS)/views-$(PART_VIEWS_KEY) ; @true
$(PART_VIEWS_DIR)/dsa_part_FF.lib: | $(PART_STAMPS)/views-$(PART_VIEWS_KEY) ; @true
$(PART_VIEWS_DIR)/dsa_part.lef: | $(PART_STAMPS)/views-$(PART_VIEWS_KEY) ; @true
$(PART_VIEWS_DIR)/dsa_part_clock.txt: | $(PART_STAMPS)/views-$(PART_VIEWS_KEY) ; @true

# ---- Checks ----------------------------------------------------------------

part-check: part-place
	FLOORPLAN_DB=$(PART_DIR)/placed.odb $(LAYOUT_SHELL) flow/part/check_floorplan.tcl
	PLACED_DB=$(PART_DIR)/placed.odb $(LAYOUT_SHELL) flow/part/check_scan.tcl

# ---- Equivalence -----------------------------------------------------------

include $(TOOLS_DIR)/equivalence.mk
