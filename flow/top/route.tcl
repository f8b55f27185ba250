# ----------------------------------------------------------------------------
# route.tcl
# Rules, port budgets and tool settings before global route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] rails.tcl]
source [file join [file dirname [info script]] macro_straps.tcl]
source [file join [file dirname [info script]] mesh.tcl]
source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] budgets.tcl]

# ----------------------------------------------------------------------------
# Clock trunk nets
# ----------------------------------------------------------------------------

# The layer range of set_routing_layers reaches only nets that the router
# counts as clock nets without register loads, which left 87 trunk segments
# on M3 to M5 in top-route-6. The tool hook below holds every trunk net to
# M6 and M7.
source [file join [file dirname [info script]] trunks.tcl]
set ::clock_trunk_nets [clock_trunk_nets]
utl::info FLW 950 "Clock trunk nets held to M6 and M7: [llength $::clock_trunk_nets]."

# Buffer removal in the repair after global route, as after the tree
set ::env(SKIP_BUFFER_REMOVAL) 0

# Settings of the layout tool itself live with the tool files
source $::env(ROUTE_HOOK)
