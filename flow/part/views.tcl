# ----------------------------------------------------------------------------
# views.tcl
# Timing view of one corner, and the abstract
# ----------------------------------------------------------------------------

# Reads the final database with the libraries of VIEW_CORNER alone: with
# several corners loaded, every view would get the slow clock-to-output.

foreach library $::env(VIEW_LIBRARIES) { read_liberty $library }
read_db $::env(VIEW_DB)

# ---- Constraints -----------------------------------------------------------

set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model counts the clock from the block's pin, so the source latency is
# left out.
set_clock_latency -source 0 [all_clocks]

# ---- Parasitics ------------------------------------------------------------

set spef $::env(VIEW_DIR)/dsa_part_$::env(VIEW_CORNER).spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $spef
read_spef $spef

# ---- Views -----------------------------------------------------------------

set corner $::env(VIEW_CORNER)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name dsa_part_$corner $::env(VIEW_DIR)/dsa_part_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dsa_part.lef

    # Mean clock arrival at the registers from the clock pin, which the top
    # adds to its partition clock legs to meet its own registers' arrival
    set insertion [open $::env(VIEW_DIR)/dsa_part_clock.txt w]
    puts $insertion [format "%.1f" [mean_clock_arrival clk]]
    close $insertion
}
