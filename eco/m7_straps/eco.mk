# ----------------------------------------------------------------------------
# eco.mk
# Top ECO 1: M7 supply straps off the reserved tracks
# ----------------------------------------------------------------------------

# The ECO starts from the routed and filled top of release 1.0, which the
# top's own rules rebuild, and changes M7, V6 and V7 alone.
ECO1_BUILD   := $(BUILD)/dsa_top_eco1
ECO1_RESULTS := $(ECO1_BUILD)/flow/results/asap7/dsa_top/base
ECO1_LOGS    := $(ECO1_BUILD)/flow/logs/asap7/dsa_top/base
ECO1_FILES   := eco/m7_straps/m7_straps.tcl

# Reserved phase of the M7 tracks, as the top's rules leave it out
ECO1_RESERVED_PHASE := 4

$(TOP_BUILD)/keys/eco1.key: $(TOP_BUILD)/keys/final.key $(ECO1_FILES)

.PHONY: top-eco1 top-eco1-views

# ----------------------------------------------------------------------------
# Straps, DEF and stream
# ----------------------------------------------------------------------------

top-eco1: $(ECO1_BUILD)/dsa_top.def

$(ECO1_BUILD)/dsa_top.def: $(TOP_FINAL)/dsa_top.def $(TOP_BUILD)/keys/eco1.key
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	ECO_START=$(TOP_FINAL)/dsa_top.odb ECO_DB=$(@D)/dsa_top.odb ECO_LOG=$(@D)/straps.txt \
	RESERVED_PHASE=$(ECO1_RESERVED_PHASE) \
	  $(LAYOUT_SHELL) eco/m7_straps/m7_straps.tcl > $(@D)/straps.log 2>&1 || { tail -n 20 $(@D)/straps.log; false; }
	cp $(TOP_FINAL)/dsa_top.v $(@D)/dsa_top.v
	ODB_FILE=$(@D)/dsa_top.odb DEF_FILE=$(ECO1_RESULTS)/6_final.def $(WRITE_DEF)
	$(TOP_LAYOUT) WORK_HOME=$(abspath $(ECO1_BUILD))/flow do-gds
	cp $(ECO1_RESULTS)/6_final.gds $(@D)/dsa_top.gds
	cp $(ECO1_RESULTS)/6_final.def $@.new
	mv $@.new $@
	LEFS="$(TOP_LEFS)" DEF=$(abspath $@) IMAGE=$(abspath $(@D))/final.png CELLS=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/image.tcl

# ----------------------------------------------------------------------------
# Picture for the documents
# ----------------------------------------------------------------------------

# The README's picture of the routed top after its ECO, scaled to 960
# pixels wide, and plan pictures of both levels for the integration notes
PLAN_IMAGE      = QT_QPA_PLATFORM=offscreen openroad -no_init -exit doc/images/plan.tcl
PART_IMAGE_LEFS = $(PART_TECH_LEF) \
                  $(foreach vt,R L SL,$(PART_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PART_KIT)/lef/fakeram_256x128.lef

.PHONY: doc-image
doc-image: $(ECO1_BUILD)/dsa_top.def $(PART_FINAL_DIR)/dsa_part.def
	convert $(ECO1_BUILD)/final.png -resize 960x doc/images/layout.png
	LEFS="$(TOP_LEFS)" DEF=$(abspath $(ECO1_BUILD))/dsa_top.def IMAGE=$(abspath $(TOP_BUILD))/plan.png $(PLAN_IMAGE)
	convert $(TOP_BUILD)/plan.png -resize 640x doc/images/top.png
	LEFS="$(PART_IMAGE_LEFS)" DEF=$(abspath $(PART_FINAL_DIR))/dsa_part.def IMAGE=$(abspath $(PART_DIR))/plan.png $(PLAN_IMAGE)
	convert $(PART_DIR)/plan.png -resize 400x doc/images/part.png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# As the top's views, one run a corner, from the ECO's database. The
# abstract is then opened over the keep-out and the reserved tracks.
ECO1_VIEWS := $(ECO1_BUILD)/views

top-eco1-views: $(ECO1_VIEWS)/dsa_top_SS.lib

$(ECO1_VIEWS)/dsa_top_SS.lib: $(ECO1_BUILD)/dsa_top.def flow/top/views.tcl constraints/dsa_top.sdc constraints/dsa_top_func.sdc \
                              flow/handoff/open_abstract.py $(PART_FINAL_DIR)/dsa_part.def
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/dsa_top.sdc > $(@D)/dsa_top.sdc
	cp constraints/dsa_top_func.sdc $(@D)/dsa_top_func.sdc
	for corner in FF TT SS; do \
	  VIEW_DB=$(abspath $(ECO1_BUILD))/dsa_top.odb VIEW_CORNER=$$corner \
	  VIEW_LIBRARIES="$(call top_view_libraries,$${corner})" \
	  VIEW_SDC=$(abspath $(@D))/dsa_top_func.sdc VIEW_DIR=$(abspath $(@D)) \
	  EXTRACTION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(LAYOUT_SHELL) flow/top/views.tcl > $(@D)/views_$$corner.log 2>&1 || { tail -n 20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/handoff/open_abstract.py --lef $(@D)/dsa_top.lef --output $(@D)/dsa_top.lef \
	  --gds $(ECO1_BUILD)/dsa_top.gds --top-def $(ECO1_BUILD)/dsa_top.def --part-def $(PART_FINAL_DIR)/dsa_part.def \
	  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Checks against the start
# ----------------------------------------------------------------------------

# The sign-off command's frozen check counts each new V6 and V7 via as a
# change of M6 and M8, and excepts the supply nets for it, so the second
# check judges those layers as drawn. The first holds the cells, pins and every signal and
# clock wire, M7 included, to the start database's. The second holds every
# layer but M7, V6 and V7, merged with its vias, macros and partitions, and
# every cell and via but the supply vias through V6 and V7, to the start GDS.
ECO1_GDS_LAYERS := 65 70 75

.PHONY: check-eco check-eco-wiring check-eco-layers
check-eco: check-eco-wiring check-eco-layers

check-eco-wiring:
	$(PYTHON) checks/layout/same_wiring.py $(TOP_FINAL)/dsa_top.def $(ECO1_BUILD)/dsa_top.def

check-eco-layers:
	$(PYTHON_EXE) checks/layout/same_layers.py $(TOP_FINAL)/dsa_top.gds $(ECO1_BUILD)/dsa_top.gds \
	  --changed $(ECO1_GDS_LAYERS)
