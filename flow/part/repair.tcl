# ----------------------------------------------------------------------------
# repair.tcl
# Setup repair after global placement
# ----------------------------------------------------------------------------

# The stock placement stage repairs only slew and load, and the long enable
# trees of the wide registers then miss the clock. Setup is repaired here,
# ahead of legalization, so that the placed database closes with ideal clocks.

estimate_parasitics -placement
repair_timing_helper -setup
