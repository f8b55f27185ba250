# ----------------------------------------------------------------------------
# part_trunk_route.tcl
# Layout tool route of the partition's trunks taken up again
# ----------------------------------------------------------------------------

# laypnr's detailed_route routes only the nets without wire here, the
# -first_nets ahead of the rest
set_net_routing -layers M5-M6 $trunk_names
detailed_route -verbose 1 -first_nets $trunk_names
