# ----------------------------------------------------------------------------
# top_route.tcl
# Layout tool settings of the top's global route
# ----------------------------------------------------------------------------

# laypnr's repair_design also buffers nets into and over the partitions
# against crosstalk (RSZ-9972), which no limit asks for. At global route it
# added 18,637 buffers and raised the worst overflow from 428% to 1,008%.
set_signoff_parts -noise_cures 0

# The trunk nets that route.tcl collects keep to the clock layers in both
# routers. set_routing_layers -clock reaches only the nets that the router
# takes for clock nets without register loads.
set_net_routing -layers M6-M7 $::clock_trunk_nets
