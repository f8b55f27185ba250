# ----------------------------------------------------------------------------
# dsa_top_func.sdc
# Top sign-off constraints, functional mode
# ----------------------------------------------------------------------------

set clk_period  1000
set aclk_period 2000

# Functional mode: scan enable held low, so the scan muxes pass data and
# every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dsa_top.sdc]
