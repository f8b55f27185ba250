# ----------------------------------------------------------------------------
# macro_straps.tcl
# Strap pair down the middle of each partition and SRAM
# ----------------------------------------------------------------------------

# A macro's supply pins run its full width, and the drop analysis takes a
# macro's current into the middle of each pin. The mesh's straps cross the
# pins at their own pitch, up to 2.7 um from that point: in a partition,
# about 3 mA then flows along 2.7 um of a 0.16 um M6 pin (15 mV). Two straps
# of each rail are added beside the middle of each such macro, joined to
# every pin of their net below and every strap of their net on the layer
# above. Like rails.tcl, this runs after placement.

proc via_of {sbox} {
  expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}
}

# A via of the grid generator's between two layers, on net_name, whose box
# is dx by dy (um)
proc grid_via {net_name lower upper dx dy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [via_of $sbox]
      if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper
          && [$sbox getDX] == round($dx * $dbu) && [$sbox getDY] == round($dy * $dbu)} {
        return $via
      }
    }
  }
  utl::error FLW 970 [format "No %s to %s via of %.3f by %.3f um on %s to copy." $lower $upper $dx $dy $net_name]
}

# Straps of net_name on layer
proc grid_straps {net_name layer} {
  set block [ord::get_db_block]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
        lappend straps $sbox
      }
    }
  }
  return $straps
}

# Adds the pair over every instance of masters (a pattern): straps of width
# and gap (um) on strap_layer, vias pin_via to the pins on pin_layer, and
# vias mesh_via to the straps on mesh_layer
proc middle_straps {masters strap_layer pin_layer mesh_layer width gap pin_vias mesh_vias} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($width * $dbu)}]
  set gap   [expr {round($gap * $dbu)}]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match $masters [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set transform [$inst getTransform]

    # Two straps of each rail, alternating, so that each pin's middle has
    # a strap of its net on either side
    foreach net_name {VDD VSS VDD VSS} slot {-1.5 -0.5 0.5 1.5} {
      set x  [expr {$middle + round($slot * ($width + $gap))}]
      set x1 [expr {$x - $width / 2}]
      set x2 [expr {$x1 + $width}]
      set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      odb::dbSBox_create $swire [$tech findLayer $strap_layer] $x1 [$box yMin] $x2 [$box yMax] STRIPE

      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} continue
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne $pin_layer} continue
            set pin [odb::Rect]
            $pin init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $pin
            if {[$pin xMin] > $x1 || [$pin xMax] < $x2} continue
            odb::dbSBox_create $swire [dict get $pin_vias $net_name] $x [expr {([$pin yMin] + [$pin yMax]) / 2}] STRIPE
          }
        }
      }

      foreach strap [grid_straps $net_name $mesh_layer] {
        if {[$strap xMin] > $x1 || [$strap xMax] < $x2} continue
        if {[$strap yMin] < [$box yMin] || [$strap yMax] > [$box yMax]} continue
        odb::dbSBox_create $swire [dict get $mesh_vias $net_name] $x [expr {([$strap yMin] + [$strap yMax]) / 2}] STRIPE
      }
      incr added
    }
  }
  return $added
}

# ---- Partitions: M7 over the M6 pins, up to the M8 mesh ------------------

set pin_vias  [dict create]
set mesh_vias [dict create]
foreach net_name {VDD VSS} {
  dict set pin_vias  $net_name [grid_via $net_name M6 M7 0.544 0.16]
  dict set mesh_vias $net_name [grid_via $net_name M7 M8 0.544 2.0]
}
set added [middle_straps dsa_part M7 M6 M8 0.544 0.256 $pin_vias $mesh_vias]

# ---- SRAMs: M5 over the M4 pins, up to the M6 straps ----------------------

set pin_vias  [dict create]
set mesh_vias [dict create]
foreach net_name {VDD VSS} {
  dict set pin_vias  $net_name [grid_via $net_name M4 M5 0.12 0.046]
  dict set mesh_vias $net_name [grid_via $net_name M5 M6 0.12 0.288]
}
incr added [middle_straps fakeram7_* M5 M4 M6 0.12 0.072 $pin_vias $mesh_vias]

utl::info FLW 971 "Straps added down the macros' middles: $added."
