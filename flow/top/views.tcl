# ----------------------------------------------------------------------------
# views.tcl
# Timing view of the top for one corner, and its abstract
# ----------------------------------------------------------------------------

# Reads the final database with the libraries of VIEW_CORNER alone, so that
# no corner's delays leak into another's view.

foreach library $::env(VIEW_LIBRARIES) { read_liberty $library }
read_db $::env(VIEW_DB)

# ---- Constraints -----------------------------------------------------------

# Functional mode, without the driving cells, which would count into every
# arc of the model
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---- Parasitics ------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_DIR)/dsa_top_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $spef
read_spef $spef

# ---- Views -----------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name dsa_top_$corner $::env(VIEW_DIR)/dsa_top_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dsa_top.lef
}
