# ----------------------------------------------------------------------------
# eco.tcl
# Last timing and slew repairs on the routed top
# ----------------------------------------------------------------------------

# The routed top of top-route-8 missed hold by 1.7 ps at FF on three
# quadrant 3 result inputs and broke the slew limit on one pin in the west
# strip, both seen only with extracted parasitics. The tool hook repairs
# them on the routed database with extraction, and routes its changes. The
# rules come first, so that the cells it places keep their padding.
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] trunks.tcl]

# Trunks first, since the repair then times the wires that stay. The
# repair's own routing may move a trunk again, so the trunks are looked at
# once more after it.
reroute_trunk_detours {M6 M7} 1.0 2.0 3
source $::env(ECO_HOOK)
reroute_trunk_detours {M6 M7} 1.0 2.0 3

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -violators
