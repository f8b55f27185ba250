# ----------------------------------------------------------------------------
# straps.tcl
# M7 supply straps between the reserved tracks
# ----------------------------------------------------------------------------

# Runs after the grid additions and before global route. The grid
# generator's M7 straps (0.544 um) would cover reserved tracks, so each is
# replaced by 0.16 um straps in the gaps between reserved tracks in and
# beside its footprint, and each of its V6 and V7 vias is drawn again, with
# fewer cut columns, on each new strap at the same height.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m7    [$tech findLayer M7]

# The flow sources this file inside a procedure, so the names that the
# procedures below share are linked to globals
upvar #0 straps_first_reserved first_reserved straps_reserved_pitch reserved_pitch \
  straps_half_width half_width straps_width strap_width straps_landings landings \
  straps_old_vias old_vias straps_matched matched

proc strap_um {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format %.3f [expr {double($value) / $dbu}]
}

proc strap_via_of {sbox} {
  expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# rules.tcl leaves one track in five out of the M7 grid. The full grid and
# the phase of the missing track are found from the patterns that remain.
set grid  [$block findTrackGrid $m7]
set lines [lsort -integer -unique [$grid getGridX]]
set origin [lindex $lines 0]
set pitch 0
for {set index 1} {$index < [llength $lines]} {incr index} {
  set step [expr {[lindex $lines $index] - [lindex $lines $index-1]}]
  if {!$pitch || $step < $pitch} { set pitch $step }
}
set phases {}
foreach line $lines {
  dict set phases [expr {(($line - $origin) / $pitch) % 5}] 1
}
set missing {}
foreach phase {0 1 2 3 4} {
  if {![dict exists $phases $phase]} { lappend missing $phase }
}
if {[llength $missing] != 1} {
  utl::error FLW 990 "The M7 track grid leaves out phases {$missing} of five, not one."
}
set reserved_pitch [expr {5 * $pitch}]
set first_reserved [expr {$origin + [lindex $missing 0] * $pitch}]

# The widest strap of the layer's width table that fits a gap: 0.16 um,
# since the next width (0.288 um) is wider than the gap, and a V6 cut must
# be as long as the M7 wire is wide, which the cut classes allow only for
# the table's widths.
set strap_width [expr {round(0.16 * $dbu)}]
set half_width  [expr {$strap_width / 2}]

# Middles of the gaps that lie wholly inside x1..x2
proc gap_middles {x1 x2} {
  upvar #0 straps_first_reserved first_reserved straps_reserved_pitch reserved_pitch straps_half_width half_width
  set middles {}
  set step [expr {int(ceil(double($x1 + $half_width - $first_reserved - $reserved_pitch / 2) / $reserved_pitch))}]
  while 1 {
    set middle [expr {$first_reserved + $step * $reserved_pitch + $reserved_pitch / 2}]
    if {$middle + $half_width > $x2} break
    if {$middle - $half_width >= $x1} { lappend middles $middle }
    incr step
  }
  return $middles
}

# ----------------------------------------------------------------------------
# Old straps and vias
# ----------------------------------------------------------------------------

set old_straps {}
set old_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [strap_via_of $sbox]
        if {$m7 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
        lappend old_vias [list $net_name $via [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
          [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox getWireShapeType]]
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend old_straps [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
      } else {
        continue
      }
      odb::dbSBox_destroy $sbox
    }
  }
}
utl::info FLW 991 "Removed [llength $old_straps] M7 straps and [llength $old_vias] V6 and V7 vias."

# ----------------------------------------------------------------------------
# Vias for the new width
# ----------------------------------------------------------------------------

# The old via's cut array, with as many cut columns as the 0.16 um strap
# holds at the old cut pitch and enclosure, and the M7 enclosure widened to
# the strap's edges
proc narrow_via {via} {
  upvar #0 straps_width strap_width
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set name "[$via getName]_m7_$strap_width"
  set narrow [$block findVia $name]
  if {$narrow ne "NULL"} { return $narrow }
  set params [$via getViaParams]
  set cut   [$params getXCutSize]
  set space [$params getXCutSpacing]
  if {[$via getBottomLayer] eq $m7} {
    set enclosure [$params getXBottomEnclosure]
  } else {
    set enclosure [$params getXTopEnclosure]
  }
  set columns [expr {($strap_width - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
  set span [expr {$columns * $cut + ($columns - 1) * $space}]
  $params setNumCutCols $columns
  if {[$via getBottomLayer] eq $m7} {
    $params setXBottomEnclosure [expr {($strap_width - $span) / 2}]
  } else {
    $params setXTopEnclosure [expr {($strap_width - $span) / 2}]
  }
  set narrow [odb::dbVia_create $block $name]
  $narrow setViaParams $params
  return $narrow
}

# ----------------------------------------------------------------------------
# Groups of old straps
# ----------------------------------------------------------------------------

# Each mesh strap is a group of its own, and its new straps take the gaps
# inside its footprint widened by one reserved pitch on each side. A
# 0.16 um strap holds two columns of V6 cuts where the old one held seven,
# so the widening keeps the cuts at each crossing near the old count. The
# drop analysis takes a partition's current into the middle of each supply
# pin, where four straps (VDD, VSS, VDD, VSS) run down each partition's
# middle. Those four form one group, whose gaps take the two nets in turn
# from its west end, so that each rail keeps a strap within one gap of the
# middle.
set groups {}
set grouped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsa_part"} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set members {}
  foreach strap $old_straps {
    lassign $strap - x1 y1 x2 y2
    if {abs(($x1 + $x2) / 2 - $middle) > 2 * $dbu} continue
    if {$y1 != [$box yMin] || $y2 != [$box yMax]} continue
    lappend members $strap
  }
  if {[llength $members] != 4} {
    utl::error FLW 992 "[llength $members] straps run down the middle of [$inst getName], not 4."
  }
  set members [lsort -integer -index 1 $members]
  set nets [lmap strap [lrange $members 0 1] { lindex $strap 0 }]
  set x1 [lindex $members 0 1]
  set x2 [lindex $members end 3]
  set gaps {}
  set turn 0
  foreach middle [gap_middles $x1 $x2] {
    lappend gaps [list $middle [lindex $nets [expr {$turn % 2}]]]
    incr turn
  }
  lappend groups [list $members $gaps [$box yMin] [$box yMax] [lindex $members 0 5]]
  foreach strap $members { dict set grouped $strap 1 }
}
set middle_groups [llength $groups]

foreach strap $old_straps {
  if {[dict exists $grouped $strap]} continue
  lassign $strap net_name x1 y1 x2 y2 shape
  set gaps [lmap middle [gap_middles [expr {$x1 - $reserved_pitch}] [expr {$x2 + $reserved_pitch}]] {
    list $middle $net_name
  }]
  if {![llength $gaps]} {
    utl::error FLW 993 "No gap between reserved tracks beside the $net_name strap at x [strap_um $x1]-[strap_um $x2] um."
  }
  lappend groups [list [list $strap] $gaps $y1 $y2 $shape]
}

# ----------------------------------------------------------------------------
# Landings of the vias
# ----------------------------------------------------------------------------

# A redrawn via lands on the M6 or M8 shape of its net that the old one
# landed on: a top strap or a partition's supply pin, all of them
# horizontal. A via beyond the end of that shape would land on nothing, so
# it is left out. Shapes are kept by net, layer and each micron of height
# that they cover.
set landings [dict create]
proc add_landing {net_name layer x1 y1 x2 y2} {
  upvar #0 straps_landings landings
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set row [expr {$y1 / $dbu}]} {$row <= $y2 / $dbu} {incr row} {
    dict lappend landings "$net_name [$layer getName] $row" [list $x1 $y1 $x2 $y2]
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] eq $m7} continue
      add_landing $net_name [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsa_part"} continue
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin [odb::Rect]
        $pin init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $pin
        add_landing [$mterm getName] [$shape getTechLayer] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
      }
    }
  }
}

# Whether the via's metal off M7 at x, y lies on a shape of the net
proc lands {via net_name x y} {
  upvar #0 straps_landings landings
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $m7 || [$layer getType] ne "ROUTING"} continue
    set x1 [expr {$x + [$box xMin]}]
    set x2 [expr {$x + [$box xMax]}]
    set y1 [expr {$y + [$box yMin]}]
    set y2 [expr {$y + [$box yMax]}]
    set key "$net_name [$layer getName] [expr {$y / $dbu}]"
    if {![dict exists $landings $key]} { return 0 }
    foreach shape [dict get $landings $key] {
      lassign $shape left bottom right top
      if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} { return 1 }
    }
    return 0
  }
  return 0
}

# ----------------------------------------------------------------------------
# New straps and vias
# ----------------------------------------------------------------------------

set swires [dict create]
foreach net_name {VDD VSS} {
  dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

# Old vias of each net on the old straps of a group, as {via y shape}
proc group_vias {members net_name} {
  upvar #0 straps_old_vias old_vias straps_matched matched
  set found {}
  foreach strap $members {
    lassign $strap strap_net x1 y1 x2 y2
    foreach old $old_vias {
      lassign $old via_net via x y shape
      if {$via_net ne $strap_net || $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
      dict set matched $old 1
      if {$via_net eq $net_name} { lappend found [list $via $y $shape] }
    }
  }
  return $found
}

# Groups come in order, the partitions' middles first, and a gap that an
# earlier group took over the same heights is left to it. A gap is claimed
# by x and height, since the partitions above and below each other share
# their middles' gaps.
set added_straps 0
set added_vias 0
set unlanded 0
set floating 0
set taken 0
set matched [dict create]
set claimed [dict create]
foreach group $groups {
  lassign $group members gaps y1 y2 shape
  set group_vias [dict create]
  foreach net_name {VDD VSS} {
    dict set group_vias $net_name [group_vias $members $net_name]
  }
  foreach gap $gaps {
    lassign $gap middle net_name
    set overlap 0
    if {[dict exists $claimed $middle]} {
      foreach span [dict get $claimed $middle] {
        lassign $span low high
        if {$low < $y2 && $high > $y1} { set overlap 1 }
      }
    }
    if {$overlap} {
      incr taken
      continue
    }
    dict lappend claimed $middle [list $y1 $y2]

    # A strap is drawn only with a via on it, since one without would float
    set held {}
    foreach old [dict get $group_vias $net_name] {
      lassign $old via y via_shape
      set narrow [narrow_via $via]
      if {![lands $narrow $net_name $middle $y]} {
        incr unlanded
        continue
      }
      lappend held [list $narrow $y $via_shape]
    }
    if {![llength $held]} {
      incr floating
      continue
    }
    set swire [dict get $swires $net_name]
    odb::dbSBox_create $swire $m7 [expr {$middle - $half_width}] $y1 [expr {$middle + $half_width}] $y2 $shape
    incr added_straps
    foreach via $held {
      lassign $via narrow y via_shape
      odb::dbSBox_create $swire $narrow $middle $y $via_shape
      incr added_vias
    }
  }
}

if {[dict size $matched] != [llength $old_vias]} {
  utl::error FLW 994 "[expr {[llength $old_vias] - [dict size $matched]}] old vias lie on no old strap."
}

utl::info FLW 995 [format "M7 straps between reserved tracks: %d old straps in %d groups (%d down the partitions' middles, %d gaps taken by an earlier group), %d new straps of %s um, %d vias, %d left out beyond the shape below or above, %d gaps left empty without a via" \
  [llength $old_straps] [llength $groups] $middle_groups $taken $added_straps [strap_um $strap_width] \
  $added_vias $unlanded $floating]
