# ----------------------------------------------------------------------------
# image.tcl
# Picture of a top layout from its DEF
# ----------------------------------------------------------------------------

# Arguments come from the environment: DEF, IMAGE, LEFS, and optionally
# AREA (a window in um) and CELLS (supply nets hidden to show the cells)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
if {[info exists ::env(CELLS)]} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
if {[info exists ::env(AREA)]} {
  save_image -resolution 0.02 -area $::env(AREA) {*}$options $::env(IMAGE)
} else {
  save_image -resolution 0.2 {*}$options $::env(IMAGE)
}
