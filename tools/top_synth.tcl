# ----------------------------------------------------------------------------
# top_synth.tcl
# Top synthesis in gatesyn
# ----------------------------------------------------------------------------

# Arguments: netlist, constraints, then the sources
set netlist     [lindex $argv 0]
set constraints [lindex $argv 1]
set sources     [lrange $argv 2 end]

set_thread_count $::env(SYNTH_THREADS)

# ---- Libraries -------------------------------------------------------------

# The kit's cells come first, since the first library sets the time unit;
# the macros and the partition's view follow.
foreach library $::env(SYNTH_LIBRARIES) {
    read_liberty -dont_use $::env(SYNTH_DONT_USE) $library
}
foreach library $::env(SYNTH_MACRO_LIBRARIES) {
    read_liberty $library
}

# ---- Design ----------------------------------------------------------------

# Registers keep their source names and are neither joined nor dropped as
# constant, so that the sign-off register checks can pair each with the RTL.
# The first routed top, built under the command line's register policy
# alone, left 914 registers unpaired.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The west and east groups stay modules, so that their cells carry the
# instance names by which the floorplan fences them. The partition is a
# black box, timed by its Liberty view.
set_keep_hierarchy {*}$::env(SYNTH_KEPT_MODULES)

read_rtl -top dsa_top -blackbox dsa_part -ignore_assertions {*}$sources
link_design dsa_top
read_sdc -read_dir /opt/signoff $constraints

# ---- Synthesis -------------------------------------------------------------

synthesize
report_results
report_cell_usage
write_netlist $netlist
