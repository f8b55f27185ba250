# ----------------------------------------------------------------------------
# detail_route.tcl
# Clock trunks first in detailed routing
# ----------------------------------------------------------------------------

# The trunk nets are routed ahead of all others, so that their way into
# each buffer pin is found before signal wires take the tracks above it.
# Routed with the rest, one trunk net of top-route-8 reached a leaf buffer
# by an M5 jog 1.7 um from the pin.
source [file join [file dirname [info script]] trunks.tcl]
set ::clock_trunk_nets [clock_trunk_nets]
utl::info FLW 952 "Clock trunk nets routed first: [llength $::clock_trunk_nets]."

source $::env(DETAIL_ROUTE_HOOK)
