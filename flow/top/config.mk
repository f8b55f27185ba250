# ----------------------------------------------------------------------------
# config.mk
# Layout flow settings of the top
# ----------------------------------------------------------------------------

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT     := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = dsa_top
export DESIGN_NICKNAME = dsa_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------------------

# The netlist and the partition's views come from the make rules
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_ROOT)/constraints/dsa_top.sdc

# RVT is the base flavour; synthesis adds LVT and repair may add SLVT on
# late paths. Placement is timed at the slow corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(PART_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(PART_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Derived and checked in floorplan.tcl
export DIE_AREA  = 0 0 482.40 339.84
export CORE_AREA = 0 0 482.40 339.84

# The platform sets MAKE_TRACKS unconditionally, so the make rules pass
# tracks.tcl on the command line
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/rules.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl

# The macros are placed by floorplan.tcl; the macro placer only leaves soft
# blockages of this halo, which match the rows' halo
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_post.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# place.tcl buffers every port at its pin, into the bands and fences
export DONT_BUFFER_PORTS = 1

export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/report.tcl
export POST_RESIZE_TCL       = $(TOP_FLOW_DIR)/report.tcl
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/clock.tcl
export PRE_CTS_TCL           = $(TOP_FLOW_DIR)/rules.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/rules.tcl

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

export NUM_CORES ?= 4

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The route finishes with overflow where it has to, so that the congestion
# map and the timing after it can be read
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
