# ----------------------------------------------------------------------------
# check_sim.mk
# Simulator command lines of the scan and reset checks
# ----------------------------------------------------------------------------

POPPY ?= /usr/local/bin/poppy

# ---- Simulator -------------------------------------------------------------

CHECK_SIMULATOR     := $(POPPY)
CHECK_SIM_SEED      ?= 1
CHECK_SIM_THREADS   ?= 2
CHECK_SIM_TIME_OUT  ?= 3600

# Four-state runs from an unknown start, with one simulation thread
CHECK_SIM_BASE = timeout $(CHECK_SIM_TIME_OUT) $(POPPY) sim --seed $(CHECK_SIM_SEED) --threads 1 \
                 --build-threads $(CHECK_SIM_THREADS)

# $(CHECK_SIM_RTL) BENCH FILES..
CHECK_SIM_RTL = $(CHECK_SIM_BASE) --top

# $(CHECK_SIM_GATES) BENCH FILES.., with the cells' paths and checks off
CHECK_SIM_GATES = $(CHECK_SIM_BASE) -nospecify --top

# $(call check_sim_define,NAME=VALUE) and $(call check_sim_options,FILE)
check_sim_define  = +define+$(1)
check_sim_options = -f $(1)
