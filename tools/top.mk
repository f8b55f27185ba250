# ----------------------------------------------------------------------------
# top.mk
# Synthesis command of the top
# ----------------------------------------------------------------------------

TOP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner, RVT and LVT; the macros' views go last because the first
# file sets the time unit
TOP_SYNTH_LIBS := $(foreach vt,RVT LVT, \
                    $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(TOP_LIB_DIR)/fakeram7_64x256.lib \
                  $(TOP_LIB_DIR)/fakeram7_64x28.lib \
                  $(TOP_PART_LIB)

# The west and east groups stay modules, and the partition is a black box;
# tools/top_synth.tcl gives the reasons
TOP_KEPT_MODULES := dsa_west dsa_east dsa_reset_pipe

TOP_SYNTHESIZE = SYNTH_LIBRARIES="$(filter-out %fakeram7_64x256.lib %fakeram7_64x28.lib $(TOP_PART_LIB),$(TOP_SYNTH_LIBS))" \
  SYNTH_MACRO_LIBRARIES="$(filter %fakeram7_64x256.lib %fakeram7_64x28.lib $(TOP_PART_LIB),$(TOP_SYNTH_LIBS))" \
  SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
  SYNTH_KEPT_MODULES="$(TOP_KEPT_MODULES)" \
  SYNTH_THREADS=$(TOP_THREADS) \
  $(GATESYN) tools/top_synth.tcl $@ $(TOP_SDC) $(TOP_RTL)

# The layout tool run alone, for the top's report scripts
TOP_LAYOUT_SHELL = $(LAYPNR) -exit

# Hooks of the placement repair, global route, detailed route and ECO
# steps, sourced by flow/top/repair.tcl, route.tcl, detail_route.tcl,
# eco.tcl and the trunk route of trunks.tcl
TOP_ROUTE_HOOK        := $(abspath tools/top_route.tcl)
TOP_REPAIR_HOOK       := $(abspath tools/top_repair.tcl)
TOP_DETAIL_ROUTE_HOOK := $(abspath tools/top_detail_route.tcl)
TOP_ECO_HOOK          := $(abspath tools/top_eco.tcl)
TOP_TRUNK_ROUTE_HOOK  := $(abspath tools/top_trunk_route.tcl)
