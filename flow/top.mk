# ----------------------------------------------------------------------------
# top.mk
# Make rules of the top, synthesis to global route
# ----------------------------------------------------------------------------

TOP_BUILD         := $(BUILD)/dsa_top
TOP_SYNTH_NETLIST := $(TOP_BUILD)/synth/dsa_top.v
TOP_FLOW_HOME     := $(TOP_BUILD)/flow
TOP_RESULTS       := $(TOP_FLOW_HOME)/results/asap7/dsa_top/base
TOP_LOGS          := $(TOP_FLOW_HOME)/logs/asap7/dsa_top/base
TOP_THREADS       ?= 8

TOP_RTL := rtl/common/dsa_pkg.sv \
           $(filter-out rtl/common/dsa_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
           $(sort $(wildcard rtl/top/*.sv)) \
           rtl/part/dsa_part.sv
TOP_SDC := constraints/dsa_top.sdc

# Views of the hardened partition. The Liberty view goes first, because its
# rule makes both. Either can be given on the command line, and without a
# Liberty view the partition is timed as a box.
TOP_PART_LIB      ?= $(PART_VIEWS_DIR)/dsa_part_SS.lib
TOP_PART_FAST_LIB ?= $(PART_VIEWS_DIR)/dsa_part_FF.lib
TOP_PART_LEF      ?= $(PART_VIEWS_DIR)/dsa_part.lef
TOP_PART_CLOCK    ?= $(PART_VIEWS_DIR)/dsa_part_clock.txt
TOP_PART_GDS      ?= $(PART_FINAL_DIR)/dsa_part.gds

# DFFHQx4 has no scan twin, and scan flops come in only by the swap
TOP_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
TOP_SYNTH_DONT_USE  := $(TOP_LAYOUT_DONT_USE) SDF*

# Scripts by the stage that first runs them; the settings file serves all
TOP_FLOORPLAN_FILES := flow/top/config.mk tools/top.mk flow/part/scan.tcl \
                       $(addprefix flow/top/,floorplan.tcl fences.tcl pins.tcl pdn.tcl pdn_post.tcl tracks.tcl rules.tcl image.tcl)
TOP_PLACE_FILES     := $(addprefix flow/top/,place.tcl stitch.tcl report.tcl repair.tcl congestion.tcl) tools/top_repair.tcl
TOP_ROUTE_FILES     := $(addprefix flow/top/,clock.tcl post_cts.tcl budgets.tcl rails.tcl macro_straps.tcl mesh.tcl straps.tcl route.tcl trunks.tcl) tools/top_route.tcl
TOP_FINAL_FILES     := $(addprefix flow/top/,trunks.tcl detail_route.tcl eco.tcl) tools/top_detail_route.tcl tools/top_eco.tcl \
                       tools/top_trunk_route.tcl

include tools/top.mk

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A key file is rewritten only when the names or contents of its inputs
# change, so the steps below rerun on content and never on a touched file.
.PHONY: top-recheck
$(TOP_BUILD)/keys/%.key: top-recheck
	@mkdir -p $(@D)
	@{ echo '$(TOP_KEY_SETTINGS)'; sha256sum $(filter-out top-recheck,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

TOP_KEY_SETTINGS = $(TOP_PART_LIB) $(TOP_PART_FAST_LIB) $(TOP_PART_LEF) $(TOP_SYNTH_DONT_USE) $(TOP_LAYOUT_DONT_USE) $(TOP_THREADS)

$(TOP_BUILD)/keys/synth.key: $(TOP_RTL) $(TOP_SDC) $(TOP_PART_LIB) tools/top.mk tools/top_synth.tcl
$(TOP_BUILD)/keys/floorplan.key: $(TOP_SYNTH_NETLIST) $(TOP_SDC) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB) $(TOP_PART_LEF) \
                                 $(TOP_PART_CLOCK) $(TOP_FLOORPLAN_FILES)
$(TOP_BUILD)/keys/place.key: $(TOP_BUILD)/keys/floorplan.key $(TOP_PLACE_FILES)
$(TOP_BUILD)/keys/route.key: $(TOP_BUILD)/keys/place.key $(TOP_ROUTE_FILES)
$(TOP_BUILD)/keys/final.key: $(TOP_BUILD)/keys/route.key $(TOP_FINAL_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: top-synth
top-synth: $(TOP_SYNTH_NETLIST)

$(TOP_SYNTH_NETLIST): $(TOP_BUILD)/keys/synth.key
	@mkdir -p $(@D)
	$(TOP_SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; rm -f $@; false; }

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

TOP_LAYOUT = $(LAYOUT_FLOW) \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) \
  MAKE_TRACKS=$(abspath flow/top/tracks.tcl) \
  WORK_HOME=$(abspath $(TOP_FLOW_HOME)) \
  TOP_NETLIST=$(abspath $(TOP_SYNTH_NETLIST)) \
  PART_LEF=$(abspath $(TOP_PART_LEF)) \
  PART_GDS=$(abspath $(TOP_PART_GDS)) \
  PART_LIB="$(abspath $(TOP_PART_LIB))" \
  PART_FAST_LIB="$(abspath $(TOP_PART_FAST_LIB))" \
  PART_CLOCK_INSERTION=$$(cat $(TOP_PART_CLOCK)) \
  NUM_CORES=$(TOP_THREADS) \
  ROUTE_HOOK=$(TOP_ROUTE_HOOK) \
  DETAIL_ROUTE_HOOK=$(TOP_DETAIL_ROUTE_HOOK) \
  ECO_HOOK=$(TOP_ECO_HOOK) \
  TRUNK_ROUTE_HOOK=$(TOP_TRUNK_ROUTE_HOOK) \
  PRE_DETAIL_ROUTE_TCL=$(abspath flow/top/detail_route.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath flow/top/eco.tcl) \
  REPAIR_HOOK=$(TOP_REPAIR_HOOK) \
  DONT_USE_CELLS='$(TOP_LAYOUT_DONT_USE)'

TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
           $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef \
           $(abspath $(TOP_PART_LEF))

.PHONY: top-floorplan
top-floorplan: $(TOP_BUILD)/floorplan.png

$(TOP_BUILD)/floorplan/dsa_top.def: $(TOP_BUILD)/keys/floorplan.key
	@mkdir -p $(@D)
	$(TOP_LAYOUT) do-yosys do-1_synth do-floorplan
	ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(WRITE_DEF)

$(TOP_BUILD)/floorplan.png: $(TOP_BUILD)/floorplan/dsa_top.def
	LEFS="$(TOP_LEFS)" DEF=$(abspath $<) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/image.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

.PHONY: top-place
top-place: $(TOP_BUILD)/place/dsa_top.def

$(TOP_BUILD)/place/dsa_top.def: $(TOP_BUILD)/floorplan/dsa_top.def $(TOP_BUILD)/keys/place.key
	@mkdir -p $(@D)
	$(TOP_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	cp $(TOP_LOGS)/3_3_place_gp.log $(@D)/global_place.log
	cp $(TOP_LOGS)/3_4_place_resized.log $(@D)/repair_design.log
	ODB=$(TOP_RESULTS)/3_4_place_resized.odb GUIDES=$(@D)/route.guide \
	  $(TOP_LAYOUT_SHELL) flow/top/congestion.tcl > $(@D)/congestion.log 2>&1
	ODB_FILE=$(TOP_RESULTS)/3_4_place_resized.odb DEF_FILE=$@ $(WRITE_DEF)
	LEFS="$(TOP_LEFS)" DEF=$(abspath $@) IMAGE=$(abspath $(TOP_BUILD))/place.png CELLS=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/image.tcl

# ----------------------------------------------------------------------------
# Clock tree, timing repair and global route
# ----------------------------------------------------------------------------

.PHONY: top-route
top-route: $(TOP_BUILD)/route/dsa_top.def

$(TOP_BUILD)/route/dsa_top.def: $(TOP_BUILD)/place/dsa_top.def $(TOP_BUILD)/keys/route.key
	@mkdir -p $(@D)
	$(TOP_LAYOUT) do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts do-5_1_grt
	cp $(TOP_LOGS)/4_1_cts.log $(@D)/clock_tree.log
	cp $(TOP_LOGS)/5_1_grt.log $(@D)/global_route.log
	ODB=$(TOP_RESULTS)/5_1_grt.odb GUIDES=$(TOP_RESULTS)/route.guide ROUTED=1 \
	  $(TOP_LAYOUT_SHELL) flow/top/congestion.tcl > $(@D)/congestion.log 2>&1
	ODB_FILE=$(TOP_RESULTS)/5_1_grt.odb DEF_FILE=$@ $(WRITE_DEF)
	LEFS="$(TOP_LEFS)" DEF=$(abspath $@) IMAGE=$(abspath $(TOP_BUILD))/route.png CELLS=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/image.tcl

# ----------------------------------------------------------------------------
# Detailed route, fill and stream
# ----------------------------------------------------------------------------

TOP_FINAL := $(TOP_BUILD)/final

.PHONY: top-final
top-final: $(TOP_FINAL)/dsa_top.def

$(TOP_FINAL)/dsa_top.def: $(TOP_BUILD)/route/dsa_top.def $(TOP_BUILD)/keys/final.key $(TOP_PART_GDS)
	@mkdir -p $(@D)
	$(TOP_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -iE 'violations|elapsed' $(TOP_LOGS)/5_2_route.log > $(@D)/routed.txt
	$(TOP_LAYOUT) do-finish
	$(TOP_LAYOUT) do-gds
	cp $(TOP_RESULTS)/6_final.odb $(@D)/dsa_top.odb
	cp $(TOP_RESULTS)/6_final.gds $(@D)/dsa_top.gds
	cp $(TOP_RESULTS)/6_final.v   $(@D)/dsa_top.v
	ODB_FILE=$(TOP_RESULTS)/6_final.odb DEF_FILE=$@.new $(WRITE_DEF)
	mv $@.new $@
	LEFS="$(TOP_LEFS)" DEF=$(abspath $@) IMAGE=$(abspath $(TOP_BUILD))/final.png CELLS=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/image.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One run a corner, each with its own libraries and the partition's view of
# that corner, from the functional constraints without driving cells. The
# database can be given, for views of a layout changed after top-final.
TOP_VIEWS    := $(TOP_BUILD)/views
TOP_VIEWS_DB ?= $(TOP_FINAL)/dsa_top.odb

top_view_libraries = $(call part_corner_libraries,$(1)) \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib \
                     $(abspath $(PART_VIEWS_DIR))/dsa_part_$(1).lib

.PHONY: top-views
top-views: $(TOP_VIEWS)/dsa_top_SS.lib

# Written by the rule of top-final, ahead of the DEF
$(TOP_FINAL)/dsa_top.odb: | $(TOP_FINAL)/dsa_top.def ; @true

$(TOP_VIEWS)/dsa_top_SS.lib: $(TOP_VIEWS_DB) flow/top/views.tcl constraints/dsa_top.sdc constraints/dsa_top_func.sdc \
                             flow/handoff/open_abstract.py $(PART_FINAL_DIR)/dsa_part.def
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/dsa_top.sdc > $(@D)/dsa_top.sdc
	cp constraints/dsa_top_func.sdc $(@D)/dsa_top_func.sdc
	for corner in FF TT SS; do \
	  VIEW_DB=$(abspath $(TOP_VIEWS_DB)) VIEW_CORNER=$$corner \
	  VIEW_LIBRARIES="$(call top_view_libraries,$${corner})" \
	  VIEW_SDC=$(abspath $(@D))/dsa_top_func.sdc VIEW_DIR=$(abspath $(@D)) \
	  EXTRACTION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(LAYOUT_SHELL) flow/top/views.tcl > $(@D)/views_$$corner.log 2>&1 || { tail -n 20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/handoff/open_abstract.py --lef $(@D)/dsa_top.lef --output $(@D)/dsa_top.lef \
	  --gds $(TOP_FINAL)/dsa_top.gds --top-def $(TOP_FINAL)/dsa_top.def --part-def $(PART_FINAL_DIR)/dsa_part.def \
	  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# The README's picture of the routed top, scaled to 960 pixels wide, and
# plan pictures of both levels for the integration notes
PLAN_IMAGE      = QT_QPA_PLATFORM=offscreen openroad -no_init -exit doc/images/plan.tcl
PART_IMAGE_LEFS = $(PART_TECH_LEF) \
                  $(foreach vt,R L SL,$(PART_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PART_KIT)/lef/fakeram_256x128.lef

.PHONY: doc-image
doc-image: $(TOP_FINAL)/dsa_top.def $(PART_FINAL_DIR)/dsa_part.def
	convert $(TOP_BUILD)/final.png -resize 960x doc/images/layout.png
	LEFS="$(TOP_LEFS)" DEF=$(abspath $(TOP_FINAL))/dsa_top.def IMAGE=$(abspath $(TOP_BUILD))/plan.png $(PLAN_IMAGE)
	convert $(TOP_BUILD)/plan.png -resize 640x doc/images/top.png
	LEFS="$(PART_IMAGE_LEFS)" DEF=$(abspath $(PART_FINAL_DIR))/dsa_part.def IMAGE=$(abspath $(PART_DIR))/plan.png $(PLAN_IMAGE)
	convert $(PART_DIR)/plan.png -resize 400x doc/images/part.png
