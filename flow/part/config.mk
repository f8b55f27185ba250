# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the partition dsa_part
# ----------------------------------------------------------------------------

PART_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG)))
PART_ROOT    ?= $(abspath $(PART_SCRIPTS)/../..)
PART_BUILD   ?= $(PART_ROOT)/build/dsa_part

# ---- Design ----------------------------------------------------------------

export DESIGN_NAME            = dsa_part
export DESIGN_NICKNAME        = dsa_part
export PLATFORM               = asap7

export SYNTH_NETLIST_FILES    = $(PART_BUILD)/synth/dsa_part.v
export SDC_FILE               = $(PART_ROOT)/constraints/dsa_part.sdc

# The flow drops SDC_FILE after the clock tree, so the post-tree hook reads
# the constraints from this name.
export PART_FLOW_SDC          = $(SDC_FILE)

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# RVT is the base flavour (flops, hold buffers, taps). LVT and SLVT are there
# for repair on late paths only, which keeps SLVT well under its 28% share.
export ASAP7_USE_VT           = RVT LVT SLVT
export CORNER                 = WC

# ---- Corners ---------------------------------------------------------------

# Setup and hold are repaired at both corners. The bank macro has one
# (typical) view, which serves both.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---- Floorplan -------------------------------------------------------------

# 172.80 x 155.52 um (20 and 18 times 8.64 um). The core keeps a 0.27 um
# margin (one row, five sites) on every edge. Its origin sets the rows and
# the supply straps, whose offsets in pdn.tcl keep them where they were with
# a 1.08 um margin on the south and west.
export DIE_AREA               = 0 0 172.80 155.52
export CORE_AREA              = 0.27 0.27 172.53 155.25

export POST_FLOORPLAN_TCL     = $(PART_SCRIPTS)/floorplan.tcl
export POST_MACRO_PLACE_TCL   = $(PART_SCRIPTS)/scan.tcl
export PDN_TCL                = $(PART_SCRIPTS)/pdn.tcl
export POST_PDN_TCL           = $(PART_SCRIPTS)/pins.tcl

export MACRO_PLACE_HALO       = 1.08 1.08
export MACRO_ROWS_HALO_X      = 0.54
export MACRO_ROWS_HALO_Y      = 0.54

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M5
export MAX_ROUTING_LAYER      = M6

# ---- Placement -------------------------------------------------------------

# Cells, hold buffers, scan and the clock tree are budgeted at 46% of the core
# less the macros. The target density sits above that, to leave room for
# repair and for the padding of wide-input cells.
export PLACE_DENSITY          = 0.55

export POST_GLOBAL_PLACE_TCL  = $(PART_SCRIPTS)/stitch.tcl
export POST_RESIZE_TCL        = $(PART_SCRIPTS)/repair.tcl
export SETUP_SLACK_MARGIN     = 20

# Timing repair may otherwise take out a port buffer and leave the pin on
# the inner wire
export SKIP_BUFFER_REMOVAL    = 1
export PRE_DETAIL_PLACE_TCL   = $(PART_SCRIPTS)/rules.tcl

# ---- Clock tree -------------------------------------------------------------

# LVT buffers keep the insertion delay inside its 350 ps budget.
export CTS_ARGS               = -max_skew 40 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx16f_ASAP7_75t_L

export PRE_CTS_TCL            = $(PART_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(PART_SCRIPTS)/post_cts.tcl

# Timing is repaired in the post-tree hook, once the port budgets have been
# read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# The macros' inputs need about 50 ps of hold at every corner.
export HOLD_SLACK_MARGIN      = 10

# ---- Routing ---------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(PART_SCRIPTS)/pre_route.tcl
export PRE_DETAIL_ROUTE_TCL   = $(PART_SCRIPTS)/rules.tcl
export POST_DETAIL_ROUTE_TCL  = $(PART_SCRIPTS)/post_route.tcl

# ---- Final -----------------------------------------------------------------

# The kit has no layout for the bank macro, so its cell stays empty.

export GDS_ALLOW_EMPTY        = fakeram_256x128
