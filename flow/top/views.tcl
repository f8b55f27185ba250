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
  # The grid's pin layer is M9, as the integration notes give it. Where the
  # core starts at the die's west edge, the grid tool also makes a pin sliver
  # 18 nm to 40 nm wide at the end of every M1 and M2 rail and M6 and M8
  # strap. No supply can be brought in through them, so the supply pins are
  # rebuilt with their M9 straps alone. The database is not written back,
  # so the GDS keeps the slivers.
  set block [ord::get_db_block]
  set pin_layer [[ord::get_db_tech] findLayer M9]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set kept {}
    set dropped 0
    foreach bpin [$bterm getBPins] {
      set status [$bpin getPlacementStatus]
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer} {
          lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr dropped
        }
      }
      odb::dbBPin_destroy $bpin
    }
    if {![llength $kept]} {
      error "[$bterm getName] has no pin shape on M9"
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach box $kept { odb::dbBox_create $bpin $pin_layer {*}$box }
    puts "[$bterm getName]: [llength $kept] pin shapes on M9 kept, $dropped below M9 left out"
  }

  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dsa_top.lef
}
