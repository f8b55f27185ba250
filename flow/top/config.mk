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

# The flow drops SDC_FILE after the clock tree, so the post-tree hooks read
# the constraints by this name
export TOP_FLOW_SDC        = $(SDC_FILE)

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

# Repair sees the slow and the fast corner, each with the partition's view
# of that corner
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                        $(PART_FAST_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Derived and checked in floorplan.tcl
export DIE_AREA  = 0 0 500.40 339.84
export CORE_AREA = 0 0 500.40 339.84

# The platform sets MAKE_TRACKS unconditionally, so the make rules pass
# tracks.tcl on the command line
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/rules.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl

# The macros are placed by floorplan.tcl; the macro placer only leaves soft
# blockages of this halo, which match the rows' halo
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Every flop becomes its scan twin by the partition's own swap script
export POST_MACRO_PLACE_TCL = $(TOP_ROOT)/flow/part/scan.tcl

export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_post.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# place.tcl buffers every port at its pin, into the bands and fences
export DONT_BUFFER_PORTS = 1

export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL       = $(TOP_FLOW_DIR)/repair.tcl
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/clock.tcl

export PLACE_DENSITY          = 0.55

# Timing repair took out the port buffer of axi_arvalid in the first routed
# top, which left the port on a gate. Placement keeps every buffer; the
# later repairs may remove buffers once the port buffers are marked to stay
# (clock.tcl, post_cts.tcl).
export SKIP_BUFFER_REMOVAL    = 1
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

export NUM_CORES ?= 4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top's registers share a skew budget of 30 ps. CTS_ARGS replaces the
# flow's own options, so clustering and net repair are named again.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L

export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/rules.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl

# Timing is repaired in the post-tree hook, once the port budgets have been
# read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The route finishes with overflow where it has to, so that the congestion
# map and the timing after it can be read
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# The partition's stream is merged in; the staging and translation macros
# have no layout in the kit
export ADDITIONAL_GDS  = $(PART_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
