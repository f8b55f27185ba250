# ----------------------------------------------------------------------------
# post_route.tcl
# Clock trunks kept on their layers after detailed routing
# ----------------------------------------------------------------------------

# Where a signal wire holds the M5 or M6 track above a buffer pin, the
# detailed router can step a trunk over through M4 and M3 (three segments of
# one trunk net in channel 0 of part-route-4's run 13), which the rule
# report counts. The top's procedure routes such trunks again ahead of the
# signal nets near the detour.
source [file join [file dirname [info script]] .. top trunks.tcl]

reroute_trunk_detours {M5 M6} 1.0 2.0 3

# Ports that repair joined logic to get their buffers back
source [file join [file dirname [info script]] port_eco.tcl]
