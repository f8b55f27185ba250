# ----------------------------------------------------------------------------
# mesh.tcl
# M8 straps in the gaps of the supply mesh
# ----------------------------------------------------------------------------

# Each rail's current crosses to its M9 feed columns on M8, whose straps may
# be no wider than 2 um. A 1 um strap is added in each 3 um gap between the
# mesh's M8 straps, alternately VDD and VSS, and joined to the M7 and M9
# straps of its net. The grid generator's M8 straps are left as they are,
# since any change to them moves the vias on the M7 straps and with them
# the whole global placement; like rails.tcl, this runs after placement.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set spacing [expr {round(1.0 * $dbu)}]
set min_gap [expr {3 * $spacing}]

# ---- Straps of the mesh ---------------------------------------------------

# Horizontal M8 and vertical M7 and M9 boxes of each rail
set m8_straps {}
foreach net_name {VDD VSS} {
  foreach layer {M7 M9} {
    set vertical($net_name,$layer) {}
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M8" && [$sbox getDX] > [$sbox getDY]} {
        lappend m8_straps [list [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax] $net_name]
      } elseif {$layer in {M7 M9} && [$sbox getDY] > [$sbox getDX]} {
        lappend vertical($net_name,$layer) $sbox
      }
    }
  }
}
set m8_straps [lsort -integer -index 0 $m8_straps]

# ---- Vias sized for a 1 um M8 strap ---------------------------------------

# The grid generator's via between the layers, with as many rows of cuts as
# fit the new strap's height, for a crossing width wide
proc gap_via {lower width height} {
  set block [ord::get_db_block]
  set name "mesh_${lower}_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set model ""
  foreach candidate [$block getVias] {
    if {[$candidate hasParams] && [[$candidate getBottomLayer] getName] eq $lower
        && [[$candidate getBBox] dx] == $width} {
      set model $candidate
      break
    }
  }
  if {$model eq ""} {
    utl::error FLW 980 "No generated via from $lower of width $width to copy."
  }
  set params [$model getViaParams]
  set enclosure [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set rows [expr {($height - 2 * $enclosure - [$params getYCutSize]) / $pitch + 1}]
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# ---- New straps -----------------------------------------------------------

set added 0
set vias 0
for {set index 1} {$index < [llength $m8_straps]} {incr index} {
  lassign [lindex $m8_straps $index-1] below_y1 below_y2 below_x1 below_x2 below_net
  lassign [lindex $m8_straps $index]   above_y1 above_y2 above_x1 above_x2 above_net
  if {$above_y1 - $below_y2 < $min_gap || $above_net eq $below_net} continue

  # The strap takes the net of the strap above, so each rail gets one of
  # the two gaps in a period
  set net_name $above_net
  set y1 [expr {$below_y2 + $spacing}]
  set y2 [expr {$above_y1 - $spacing}]
  set x1 [expr {max($below_x1, $above_x1)}]
  set x2 [expr {min($below_x2, $above_x2)}]
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer M8] $x1 $y1 $x2 $y2 STRIPE
  incr added

  foreach layer {M7 M9} lower {M7 M8} {
    foreach strap $vertical($net_name,$layer) {
      if {[$strap xMin] < $x1 || [$strap xMax] > $x2} continue
      if {[$strap yMin] > $y1 || [$strap yMax] < $y2} continue
      set via [gap_via $lower [$strap getDX] [expr {$y2 - $y1}]]
      odb::dbSBox_create $swire $via [expr {([$strap xMin] + [$strap xMax]) / 2}] \
        [expr {($y1 + $y2) / 2}] STRIPE
      incr vias
    }
  }
}
utl::info FLW 981 "M8 straps added in the mesh's gaps: $added, with $vias vias."
