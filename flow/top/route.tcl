# ----------------------------------------------------------------------------
# route.tcl
# Rules, port budgets and tool settings before global route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] rails.tcl]
source [file join [file dirname [info script]] macro_straps.tcl]
source [file join [file dirname [info script]] mesh.tcl]
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] budgets.tcl]

# Buffer removal in the repair after global route, as after the tree
set ::env(SKIP_BUFFER_REMOVAL) 0

# Settings of the layout tool itself live with the tool files
source $::env(ROUTE_HOOK)
