# ----------------------------------------------------------------------------
# repair.tcl
# Setup repair after global placement
# ----------------------------------------------------------------------------

# The stock placement stage repairs only slew and load, which leaves the
# registered hops between the west strip and the east column and the reset
# fan-out as bare long wires. Setup is repaired here with ideal clocks,
# ahead of legalization into the repeater band.

# Settings of the layout tool's own repair live with the tool files
source $::env(REPAIR_HOOK)

estimate_parasitics -placement
repair_timing_helper -setup

source [file join [file dirname [info script]] report.tcl]
