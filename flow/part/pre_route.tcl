# ----------------------------------------------------------------------------
# pre_route.tcl
# Routing capacity held back per layer
# ----------------------------------------------------------------------------

source [file join [file dirname $::env(DESIGN_CONFIG)] rules.tcl]

# M3 to M6 keep 15% of their tracks back in global routing, in place of the
# kit's 25% on every layer, and M2, which takes most cell pins, keeps 25%.
# The detailed router finished these loads without violations. At 25% about
# 1,100 tracks were reported short, all on gcell edges that still had free
# tracks, most of them on M3 and M5 at the top of the bank channels.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M6 0.15
