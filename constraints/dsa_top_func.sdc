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

# A scan input reaches only the scan pins of its chain's first flop, which
# ignores them while scan_en is 0 (the scan trace check refuses a netlist in
# which a scan input drives any other pin), so functional mode checks no
# setup from the scan inputs. A scan output carries only its chain's last
# flop through repeaters (the same check) and is sampled only while
# shifting, as the interface specifies. The hold checks stay, and shift
# mode times both at the test clock.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
