# ----------------------------------------------------------------------------
# top_repair.tcl
# Layout tool settings of the top's timing repair
# ----------------------------------------------------------------------------

# laypnr's setup repair weighs area against slack and stopped the placement
# repair with the west-to-east hops 82 ps short (RSZ-9933: 1% of the period
# worth 1.5% of area). The settings are stored in the database, so the repair
# after the clock tree and at global route keeps them.
set_opt_config -area_per_period 20 -close_reachable 1
