# ----------------------------------------------------------------------------
# route_over.tcl
# Core nets routed over the top's packed abstract
# ----------------------------------------------------------------------------

# The abstract is placed in a die with a margin on every side, on the top's
# own track grid. The core's nets then cross it on M7 and reach a cell in
# the keep-out, which is what the abstract leaves open to the core's router.
# The margins are multiples of 2.88 um and 8.64 um, so every layer's tracks
# keep their phase against the abstract.

set platform $::env(ROUTE_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ROUTE_ABSTRACT)

# ---- Die and abstract ------------------------------------------------------

set db    [ord::get_db]
set tech  [$db getTech]
set chip  [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip route_over]
set dbu   [$tech getDbUnitsPerMicron]
$block setDefUnits $dbu

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

set master [$db findMaster dsa_top]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin_x 20.16
set margin_y 25.92
set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
$block setDieArea [odb::Rect 0 0 [dbu $die_width] [dbu $die_height]]

set top [odb::dbInst_create $block $master u_top]
$top setOrigin [dbu $margin_x] [dbu $margin_y]
$top setPlacementStatus FIRM

source $::env(ROUTE_TRACKS)

# ---- Core nets -------------------------------------------------------------

# A port of minimum width along its layer's direction, at the die edge
proc add_port {net name layer x y direction} {
  global block tech
  set layer [$tech findLayer $layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set half_length 200
  if {[$layer getDirection] eq "VERTICAL"} {
    set box [list [expr {[dbu $x] - $half_width}] [expr {[dbu $y] - $half_length}] \
                  [expr {[dbu $x] + $half_width}] [expr {[dbu $y] + $half_length}]]
  } else {
    set box [list [expr {[dbu $x] - $half_length}] [expr {[dbu $y] - $half_width}] \
                  [expr {[dbu $x] + $half_length}] [expr {[dbu $y] + $half_width}]]
  }
  set term [odb::dbBTerm_create $net $name]
  $term setIoType $direction
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
}

set south 0.2
set north [expr {$die_height - 0.2}]

# Straight across on a reserved track of the top (0.288 + 0.32 k um)
foreach track {100 693 1000 1250} {
  set x [expr {$margin_x + 0.288 + 0.32 * $track}]
  set net [odb::dbNet_create $block straight_$track]
  add_port $net straight_${track}_in  M7 $x $south INPUT
  add_port $net straight_${track}_out M7 $x $north OUTPUT
}

# Ports off the reserved phase, so the router picks the track
foreach {name south_x north_x} {
  jog_a 100.000 300.000
  jog_b 222.176 222.176
  jog_c 350.048  60.000
} {
  set net [odb::dbNet_create $block $name]
  add_port $net ${name}_in  M7 [expr {$margin_x + $south_x}] $south INPUT
  add_port $net ${name}_out M7 [expr {$margin_x + $north_x}] $north OUTPUT
}

# A buffer in the keep-out, as the core's monitor would be placed
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] u_keepout_buffer]
$buffer setOrigin [dbu [expr {$margin_x + 449.28}]] [dbu [expr {$margin_y + 289.44}]]
$buffer setPlacementStatus FIRM

set input [odb::dbNet_create $block keepout_in]
set output [odb::dbNet_create $block keepout_out]
add_port $input keepout_in M6 [expr {$die_width - 0.2}] [expr {$margin_y + 300.0}] INPUT
add_port $output keepout_out M7 [expr {$margin_x + 460.0}] $north OUTPUT
[$buffer findITerm A] connect $input
[$buffer findITerm Y] connect $output

# ---- Routing ---------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(ROUTE_DIR)/route_drc.rpt -droute_end_iter 20 -verbose 0
write_def $::env(ROUTE_DIR)/route_over.def
