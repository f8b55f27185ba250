# ----------------------------------------------------------------------------
# report_timing.tcl
# Setup, hold and clock tree of a stage
# ----------------------------------------------------------------------------

# Reads the database named by STAGE_DB at both corners. Wires are estimated
# from placement, or extracted once the database is routed.

define_corners slow fast
foreach library $::env(SLOW_LIBRARIES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBRARIES) { read_liberty -corner fast $library }
read_db $::env(STAGE_DB)
source $::env(RC_RULES)

# ---- Constraints -----------------------------------------------------------

# Clocks are ideal until the tree is built.
set built [expr {$::env(STAGE) ne "place"}]
set ::clock_tree_built $built
source $::env(FLOW_SDC)
if {$built} { set_propagated_clock [all_clocks] }

# ---- Parasitics ------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set spef [file rootname $::env(STAGE_DB)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ---- Summary ---------------------------------------------------------------

puts "stage $::env(STAGE), parasitics [expr {$routed ? {extracted} : {placement estimate}}]"
puts "setup, both corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "hold, both corners"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ---- Clock tree ------------------------------------------------------------

if {$built} {
    foreach corner {slow fast} {
        puts [format "mean clock arrival at the flops, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
    }
    report_clock_skew -setup -scenes slow
    report_clock_skew -hold -scenes fast
}

# ---- Paths -----------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes fast -group_path_count 1 -format end
report_checks -path_delay min -scenes slow -group_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
