# ----------------------------------------------------------------------------
# synth.tcl
# Partition synthesis in gatesyn
# ----------------------------------------------------------------------------

# Arguments: netlist, constraints, then the sources
set netlist     [lindex $argv 0]
set constraints [lindex $argv 1]
set sources     [lrange $argv 2 end]
set libraries   $::env(SYNTH_LIBRARIES)
set dont_use    $::env(SYNTH_DONT_USE)

set_thread_count $::env(SYNTH_THREADS)

# ---- Libraries -------------------------------------------------------------

# The kit's cells come first, since the first library sets the time unit.
foreach library $libraries {
    read_liberty -dont_use $dont_use $library
}
read_liberty $::env(SYNTH_MACRO_LIBRARY)
read_lef -tech    $::env(TECH_LEF)
read_lef -library $::env(SYNTH_LEFS)

# ---- Design ----------------------------------------------------------------

# Registers keep their source names, so that the sign-off register checks can
# pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top dsa_part -ignore_assertions {*}$sources
link_design dsa_part
read_sdc -read_dir /opt/signoff $constraints

# ---- Synthesis -------------------------------------------------------------

# The inner stages guide the equivalence check.
synthesize -effort high -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
write_netlist $netlist
