# ----------------------------------------------------------------------------
# top_detail_route.tcl
# Layout tool settings of the top's detailed route
# ----------------------------------------------------------------------------

# laypnr's detailed_route routes -first_nets ahead of the rest, and they
# give way last. The layer range of the global route is named again, since
# it is kept for the routers only within one run.
set_net_routing -layers M6-M7 $::clock_trunk_nets
set ::env(DETAILED_ROUTE_ARGS) [list -verbose 1 -drc_report_iter_step 5 -first_nets $::clock_trunk_nets]
