# ----------------------------------------------------------------------------
# tools.mk
# Tool paths and the commands that run them
# ----------------------------------------------------------------------------

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ---- Tools -----------------------------------------------------------------

GATESYN   ?= /usr/local/bin/gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# ---- Synthesis -------------------------------------------------------------

# $(SYNTHESIZE) NETLIST SDC SOURCES.., with SYNTH_LIBRARIES, SYNTH_MACRO_LIBRARY,
# SYNTH_LEFS, TECH_LEF, SYNTH_DONT_USE and SYNTH_THREADS in the environment
SYNTHESIZE = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# ---- Layout ----------------------------------------------------------------

# OpenROAD-flow-scripts with the layout tool in place of openroad
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR)

# $(LAYOUT_SHELL) SCRIPT runs one Tcl script on a database
LAYOUT_SHELL = $(LAYPNR) -exit -no_init

# Hook of the partition's trunk route, sourced by flow/top/trunks.tcl from
# the partition's detailed route step
PART_TRUNK_ROUTE_HOOK := $(TOOLS_DIR)/part_trunk_route.tcl

# $(WRITE_DEF) with ODB_FILE and DEF_FILE in the environment
WRITE_DEF = $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
