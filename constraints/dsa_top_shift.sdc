# ----------------------------------------------------------------------------
# dsa_top_shift.sdc
# Top sign-off constraints, scan shift mode
# ----------------------------------------------------------------------------

set clk_period  10000
set aclk_period 10000

# Shift mode: scan enable held high, so every flop takes its scan input
# and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dsa_top.sdc]
