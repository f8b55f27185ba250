# ----------------------------------------------------------------------------
# plan.tcl
# Plan picture of a level from its DEF
# ----------------------------------------------------------------------------

# Arguments come from the environment: DEF, IMAGE and LEFS
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Wires, fill and taps hidden, so that macros, cells and pins show
set hidden {
  {Shape Types/Routing/Segments}
  {Shape Types/Routing/Vias}
  Nets/Power
  Nets/Ground
  {Instances/Physical/Fill cell}
  Instances/Physical/Welltap
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.2 {*}$options $::env(IMAGE)
