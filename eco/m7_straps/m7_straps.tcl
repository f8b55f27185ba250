# ----------------------------------------------------------------------------
# m7_straps.tcl
# Top M7 supply straps moved off the reserved tracks
# ----------------------------------------------------------------------------

# Runs on the routed and filled top. Every M7 supply strap of release 1.0
# (0.544 um) is replaced by 0.16 um straps in the gaps between reserved
# tracks that lie wholly inside its old footprint, and each V6 and V7 via of
# the old strap is drawn again, with fewer cut columns, on each new strap at
# the same height. Nothing else is touched.

foreach name {ECO_START ECO_DB ECO_LOG RESERVED_PHASE} {
  if {![info exists ::env($name)]} {
    utl::error ECO 1 "$name is not set."
  }
}
read_db $::env(ECO_START)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m7    [$tech findLayer M7]

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc via_of {sbox} {
  expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# The full M7 grid is rebuilt from the track grid, which leaves out exactly
# the reserved phase. A new strap sits midway between two reserved tracks.
set grid  [$block findTrackGrid $m7]
set lines [lsort -integer -unique [$grid getGridX]]
set origin [lindex $lines 0]
set pitch 0
for {set index 1} {$index < [llength $lines]} {incr index} {
  set step [expr {[lindex $lines $index] - [lindex $lines $index-1]}]
  if {!$pitch || $step < $pitch} { set pitch $step }
}
set phase $::env(RESERVED_PHASE)
foreach line $lines {
  if {(($line - $origin) / $pitch) % 5 == $phase} {
    utl::error ECO 2 "The M7 track grid holds reserved track [um $line] um."
  }
}
set reserved_pitch [expr {5 * $pitch}]
set first_reserved [expr {$origin + $phase * $pitch}]

# The widest strap of the layer's width table that fits a gap: 0.16 um,
# since the next width (0.288 um) is wider than the gap, and a V6 cut must
# be as long as the M7 wire is wide, which the cut classes allow only for
# the table's widths.
set strap_width [expr {round(0.16 * $dbu)}]
set half_width  [expr {$strap_width / 2}]

# Middles of the gaps that lie wholly inside x1..x2
proc gap_middles {x1 x2} {
  global first_reserved reserved_pitch half_width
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
        set via [via_of $sbox]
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
utl::info ECO 3 "Removed [llength $old_straps] M7 straps and [llength $old_vias] V6 and V7 vias."

# ----------------------------------------------------------------------------
# Signal wiring on M7
# ----------------------------------------------------------------------------

# Every M7 segment and via landing of the signal and clock nets, by track,
# as {x y1 y2 net}. The new straps lie inside the old ones, which the router
# kept clear, so none should be met; any that is cuts the strap there.
set opcodes {}
foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$code] $code
}
set signal_m7 {}
set clock_m7 {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while 1 {
    set code [$decoder next]
    set op [expr {[dict exists $opcodes $code] ? [dict get $opcodes $code] : "OTHER"}]
    if {$op eq "END_DECODE"} break
    if {$op in {PATH JUNCTION SHORT VWIRE}} {
      set previous {}
    } elseif {$op in {VIA TECH_VIA}} {
      if {[llength $previous]} { lset previous 0 [$decoder getLayer] }
    } elseif {$op in {POINT POINT_EXT}} {
      lassign [$decoder getPoint] x y
      set layer [$decoder getLayer]
      if {$layer eq $m7} {
        set y1 $y
        if {[llength $previous] && [lindex $previous 0] eq $layer} {
          set y1 [lindex $previous 2]
        }
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set segment [list $x [expr {min($y, $y1)}] [expr {max($y, $y1)}] [$net getName] $clock]
        dict lappend signal_m7 [expr {$x / $pitch}] $segment
        if {$clock && $y1 != $y} { lappend clock_m7 $segment }
      }
      set previous [list $layer $x $y]
    }
  }
  odb::delete_dbWireDecoder $decoder
}

utl::info ECO 7 "Signal and clock wiring on M7: [tcl::mathop::+ 0 {*}[lmap {track segments} $signal_m7 {llength $segments}]] segments and landings on [dict size $signal_m7] tracks."

# A signal wire is half a minimum width wide and keeps the wide-wire
# spacing of the layer's spacing table from a strap beside it. Beyond its
# end points the wire and its via landings reach up to one minimum width,
# and the strap's end keeps the same spacing from there: at half a width
# the sign-off routing check found 612 strap ends 0.061 um from a wire end.
set keep     [expr {[$m7 getWidth] / 2 + round(0.072 * $dbu)}]
set keep_end [expr {[$m7 getWidth] + round(0.08 * $dbu)}]

# The y spans of x1..x2, y1..y2 that no signal wire comes near, and the
# wires that cut it
proc clear_spans {x1 x2 y1 y2} {
  global signal_m7 keep keep_end pitch
  set cuts {}
  set met {}
  for {set track [expr {($x1 - $keep) / $pitch}]} {$track <= ($x2 + $keep) / $pitch + 1} {incr track} {
    if {![dict exists $signal_m7 $track]} continue
    foreach segment [dict get $signal_m7 $track] {
      lassign $segment x low high net
      if {$x <= $x1 - $keep || $x >= $x2 + $keep} continue
      if {$high <= $y1 - $keep_end || $low >= $y2 + $keep_end} continue
      lappend cuts [list [expr {$low - $keep_end}] [expr {$high + $keep_end}]]
      lappend met $net
    }
  }
  set spans {}
  set start $y1
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    if {$low > $start} { lappend spans [list $start [expr {min($low, $y2)}]] }
    set start [expr {max($start, $high)}]
  }
  if {$start < $y2} { lappend spans [list $start $y2] }
  return [list $spans [lsort -unique $met]]
}

# ----------------------------------------------------------------------------
# Vias for the new width
# ----------------------------------------------------------------------------

# The old via's cut array, with as many cut columns as the 0.16 um strap
# holds at the old cut pitch and enclosure, and the M7 enclosure widened to
# the strap's edges
proc narrow_via {via} {
  global block strap_width m7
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
# inside its footprint widened by one reserved pitch on each side, where no
# signal wire runs. A 0.16 um strap holds two columns of V6 cuts where the
# old one held seven, so the widening keeps the cuts at each crossing near
# the old count. The drop analysis takes a partition's current into
# the middle of each supply pin, where four straps (VDD, VSS, VDD, VSS) ran
# down each partition's middle. Those four form one group, whose gaps take
# the two nets in turn from its west end, so that each rail keeps a strap
# within one gap of the middle.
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
    utl::error ECO 8 "[llength $members] straps run down the middle of [$inst getName], not 4."
  }
  set members [lsort -integer -index 1 $members]
  set nets [lmap strap [lrange $members 0 1] { lindex $strap 0 }]
  set x1 [lindex $members 0 1]
  set x2 [lindex $members end 3]
  set gaps {}
  set turn 0
  foreach middle [gap_middles $x1 $x2] {
    lappend gaps [list $middle [lindex $nets [expr {$turn % 2}]] inside]
    incr turn
  }
  lappend groups [list $members $gaps [$box yMin] [$box yMax] [lindex $members 0 5]]
  foreach strap $members { dict set grouped $strap 1 }
}
set middle_groups [llength $groups]

# The old straps ran as close as 0.1 um beside some clock wires on M7, the
# top's trunk up the vertical channel among them, and their coupling is
# part of the clock's delay, which the partitions' input budgets depend on.
# Beside each clock segment that ran within 0.2 um of an old strap, the
# strap's group also takes the gap, on either side, whose strap would lie
# nearest the old distance from the clock wire, and 0.072 um to 0.2 um
# from it, so that the clock keeps a supply wire at about the old
# distance.
set near_clock [expr {round(0.2 * $dbu)}]
set wire_half  [expr {[$m7 getWidth] / 2}]
set spacing    [expr {round(0.072 * $dbu)}]
proc edge_distance {x strap_left strap_right} {
  global wire_half
  expr {max($strap_left - ($x + $wire_half), ($x - $wire_half) - $strap_right)}
}
proc shield_middles {x1 y1 x2 y2} {
  global clock_m7 near_clock spacing half_width reserved_pitch
  set found {}
  foreach segment $clock_m7 {
    lassign $segment x low high
    if {$high <= $y1 || $low >= $y2} continue
    set before [edge_distance $x $x1 $x2]
    if {$before < 0 || $before > $near_clock} continue
    set best {}
    foreach middle [gap_middles [expr {$x - 2 * $reserved_pitch}] [expr {$x + 2 * $reserved_pitch}]] {
      set after [edge_distance $x [expr {$middle - $half_width}] [expr {$middle + $half_width}]]
      if {$after < $spacing || $after > $near_clock} continue
      set change [expr {abs($after - $before)}]
      if {![llength $best] || $change < [lindex $best 1]} { set best [list $middle $change] }
    }
    if {[llength $best] && [lindex $best 0] ni $found} { lappend found [lindex $best 0] }
  }
  return $found
}

set shields 0
foreach strap $old_straps {
  if {[dict exists $grouped $strap]} continue
  lassign $strap net_name x1 y1 x2 y2 shape
  set gaps [lmap middle [gap_middles $x1 $x2] { list $middle $net_name inside }]
  foreach middle [gap_middles [expr {$x1 - $reserved_pitch}] [expr {$x2 + $reserved_pitch}]] {
    if {$middle < $x1 + $half_width || $middle > $x2 - $half_width} {
      lappend gaps [list $middle $net_name widened]
    }
  }
  foreach middle [shield_middles $x1 $y1 $x2 $y2] {
    if {$middle ni [lmap gap $gaps { lindex $gap 0 }]} {
      lappend gaps [list $middle $net_name shield]
      incr shields
    }
  }
  if {![llength $gaps]} {
    utl::error ECO 4 "No gap between reserved tracks inside the $net_name strap at x [um $x1]-[um $x2] um."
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
  global landings dbu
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
  global landings m7 dbu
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
  global old_vias matched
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

set log [open $::env(ECO_LOG) w]
set added_straps 0
set added_vias 0
set left_out 0
set dropped_vias 0
set floating 0
set unlanded 0
set matched [dict create]
# Groups come in order, the partitions' middles first, and a gap that an
# earlier group took over the same heights is left to it. A gap is claimed
# by x and height, since the partitions above and below each other share
# their middles' gaps.
set claimed [dict create]
set drawn_gaps [dict create inside 0 widened 0 shield 0]
set taken 0
foreach group $groups {
  lassign $group members gaps y1 y2 shape
  set group_vias [dict create]
  foreach net_name {VDD VSS} {
    dict set group_vias $net_name [group_vias $members $net_name]
  }
  foreach gap $gaps {
    lassign $gap middle net_name kind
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
    set swire [dict get $swires $net_name]
    set left  [expr {$middle - $half_width}]
    set right [expr {$middle + $half_width}]
    lassign [clear_spans $left $right $y1 $y2] spans met
    if {[llength $met]} { incr left_out }
    # A piece of strap between two signal wires is drawn only with a via
    # on it, since a piece without one would float.
    set vias [dict get $group_vias $net_name]
    set placed {}
    set drawn_spans {}
    foreach span $spans {
      lassign $span low high
      set held {}
      foreach old $vias {
        lassign $old via y via_shape
        set narrow [narrow_via $via]
        set reach [expr {[[$narrow getBBox] dy] / 2}]
        if {$y - $reach < $low || $y + $reach > $high} continue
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
      odb::dbSBox_create $swire $m7 $left $low $right $high $shape
      lappend drawn_spans $span
      incr added_straps
      foreach via $held {
        lassign $via narrow y via_shape
        odb::dbSBox_create $swire $narrow $middle $y $via_shape
        incr added_vias
      }
      lappend placed {*}$held
    }
    incr dropped_vias [expr {[llength $vias] - [llength $placed]}]
    if {[llength $drawn_spans]} { dict incr drawn_gaps $kind }

    # Where the strap is left out, and the signal nets beside it
    set drawn [lsort -integer -index 0 $drawn_spans]
    set start $y1
    set missing {}
    foreach span [concat $drawn [list [list $y2 $y2]]] {
      lassign $span low high
      if {$low > $start} { lappend missing "[um $start]-[um $low]" }
      set start [expr {max($start, $high)}]
    }
    if {[llength $missing]} {
      puts $log [format "%s strap at x %s um left out over y %s um, beside %s" \
        $net_name [um $middle] [join $missing {, }] [join $met { }]]
    }
  }
}

if {[dict size $matched] != [llength $old_vias]} {
  utl::error ECO 6 "[expr {[llength $old_vias] - [dict size $matched]}] old vias lie on no old strap."
}

set summary [format "%d old straps in %d groups (%d down the partitions' middles, %d gaps beside clock wires, %d gaps taken by an earlier group): %d new straps of %s um, %d vias; %d straps cut beside a signal wire, %d pieces without a via and %d vias left out, %d of them beyond the shape below or above" \
  [llength $old_straps] [llength $groups] $middle_groups $shields $taken $added_straps [um $strap_width] \
  $added_vias $left_out $floating $dropped_vias $unlanded]
puts $log $summary
puts $log "gaps with a strap: [dict get $drawn_gaps inside] inside an old footprint, [dict get $drawn_gaps widened] beside one, [dict get $drawn_gaps shield] beside a clock wire"
close $log
utl::info ECO 5 $summary

write_db $::env(ECO_DB)
