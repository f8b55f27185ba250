# ----------------------------------------------------------------------------
# floorplan.tcl
# Top floorplan: partitions, macros, keep-out and fences
# ----------------------------------------------------------------------------

# The flow sources this file inside a procedure
global block tech dbu

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die plan (um)
# ----------------------------------------------------------------------------

set west_strip   43.20
set part_width   172.80
set part_height  155.52
set channel      11.52
set corridor     11.52
set north_strip  5.76
set origin_grid  2.88

# The east column and the keep-out are a fifth of the die width, so the
# die is five fourths of everything west of the column.
set die_width   [expr {($west_strip + 2 * $part_width + $channel) * 5.0 / 4.0}]
set east_column [expr {$die_width / 5.0}]
set keepout     $east_column
set die_height  [expr {$corridor + 2 * $part_height + $channel + $north_strip}]

set die [$block getDieArea]
if {abs([$die dx] - round($die_width * $dbu)) > 0 || abs([$die dy] - round($die_height * $dbu)) > 0} {
  error [format "die %.2f x %.2f um, plan %.2f x %.2f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_width $die_height]
}

set west_x    $west_strip
set east_x    [expr {$west_strip + $part_width + $channel}]
set south_y   $corridor
set north_y   [expr {$corridor + $part_height + $channel}]
set column_x  [expr {$east_x + $part_width}]
set keepout_y [expr {$die_height - $keepout}]
set north_band_y [expr {$north_y + $part_height}]

# Partition 3 must keep part of its east edge clear of the keep-out
set east_edge_free [expr {$keepout_y - $north_y}]
if {$east_edge_free <= 0} {
  error "keep-out covers the whole east edge of partition 3"
}
utl::info FLW 900 [format "Die %.2f x %.2f um (ratio %.2f), east column and keep-out %.2f um, partition 3 east edge free %.2f um." \
  $die_width $die_height [expr {$die_width / $die_height}] $east_column $east_edge_free]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Origins on the 2.88 um grid keep mirrored copies' pins on the top's tracks
set partitions [list \
  u_part2 $west_x $north_y R0 \
  u_part3 $east_x $north_y MY \
  u_part0 $west_x $south_y MX \
  u_part1 $east_x $south_y R180]

foreach {name x y orient} $partitions {
  foreach value [list $x $y] {
    if {abs($value / $origin_grid - round($value / $origin_grid)) > 1e-6} {
      error "$name origin $value um is off the $origin_grid um grid"
    }
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition instance $name not found"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)
      || [$box dx] != round($part_width * $dbu) || [$box dy] != round($part_height * $dbu)} {
    error "$name landed at [$box xMin] [$box yMin] size [$box dx] x [$box dy] dbu"
  }
}

# Every partition pin centre must lie on a top track of its layer
set tracks {}
set off_track 0
foreach {name x y orient} $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set layer_name [$layer getName]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {![dict exists $tracks $layer_name]} {
      set grid [$block findTrackGrid $layer]
      set lines [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
      dict set tracks $layer_name [dict create {*}[concat {*}[lmap line $lines { list $line 1 }]]]
    }
    set box [$iterm getBBox]
    set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists [dict get $tracks $layer_name] $centre]} {
      incr off_track
      if {$off_track <= 5} {
        utl::warn FLW 904 "$name/[$mterm getName] on $layer_name at [expr {$centre / double($dbu)}] um is off the track grid."
      }
    }
  }
}
if {$off_track} {
  error "$off_track partition pins lie off the top's tracks"
}

# ----------------------------------------------------------------------------
# Staging and translation macros
# ----------------------------------------------------------------------------

# The fakeram pins sit 60 nm above an M4 track pitch from the macro origin,
# so an origin 12 nm above the grid of 48 nm puts them on the top's
# half-pitch M4 tracks.
proc on_m4_grid {y} {
  expr {0.012 + 0.048 * floor(($y - 0.012) / 0.048 + 1e-9)}
}

set staging {}
set translation {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend staging $inst }
    fakeram7_64x28  { lappend translation $inst }
  }
}
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging]
if {[llength $staging] != 2 || [llength $translation] != 1} {
  error "expected two staging macros and one translation macro, found [llength $staging] and [llength $translation]"
}

# Staging pair stacked against the east edge under the keep-out, pins west
set staging_gap 4.8
set staging_height 46.8
set staging_x [expr {0.048 * floor(($die_width - 33.25) / 0.048)}]
set top_y [expr {$keepout_y - $staging_height}]
foreach inst [lreverse $staging] {
  set y [on_m4_grid $top_y]
  $inst setOrient R0
  $inst setLocation [expr {round($staging_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set top_y [expr {$y - $staging_gap - $staging_height}]
}

# Translation macro flush with the west edge just south of partition 0's
# memory pins, mirrored so that its pins face the strip's logic. Every load
# and store beat and both memory ports cross the strip at the channel, so
# the macro keeps out of that span and leaves it all its layers.
set channel_mid [expr {$south_y + $part_height + $channel / 2}]
set memory_window 55.0
set inst [lindex $translation 0]
set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
set y [on_m4_grid [expr {$south_y + $part_height - $memory_window - $macro_height - 2.0}]]
$inst setOrient MY
$inst setLocation 0 [expr {round($y * $dbu)}]
$inst setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Bands for port and clock buffers
# ----------------------------------------------------------------------------

# Quadrant port buffers sit in a band along the south edge of the corridor
# (quadrants 0 and 1) and in the north strip (quadrants 2 and 3), each band
# as wide as its partition. The clock band runs up the middle of the
# vertical channel from the clock pins to the northern partitions. The south
# band is 11 rows tall, since its first row stays empty (see Rows below).
set south_band  2.97
set clock_band  5.76
set channel_mid_x [expr {$west_x + $part_width + $channel / 2}]
set clock_box [list [expr {$channel_mid_x - $clock_band / 2}] 0 \
                    [expr {$channel_mid_x + $clock_band / 2}] $north_y]

set port_bands [list \
  0 [list $west_x 0 [expr {$west_x + $part_width}] $south_band] \
  1 [list $east_x 0 $column_x $south_band] \
  2 [list $west_x $north_band_y [expr {$west_x + $part_width}] $die_height] \
  3 [list $east_x $north_band_y $column_x $die_height]]

# ----------------------------------------------------------------------------
# Keep-out, channels and corridor
# ----------------------------------------------------------------------------

proc dbu_box {box} {
  global dbu
  lmap value $box { expr {round($value * $dbu)} }
}

# Pieces of a box left outside a list of holes
proc box_minus {box holes} {
  set pieces [list $box]
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    set cut {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$hx2 <= $x1 || $hx1 >= $x2 || $hy2 <= $y1 || $hy1 >= $y2} {
        lappend cut $piece
        continue
      }
      if {$hx1 > $x1} { lappend cut [list $x1 $y1 $hx1 $y2] }
      if {$hx2 < $x2} { lappend cut [list $hx2 $y1 $x2 $y2] }
      set mx1 [expr {max($x1, $hx1)}]
      set mx2 [expr {min($x2, $hx2)}]
      if {$hy1 > $y1} { lappend cut [list $mx1 $y1 $mx2 $hy1] }
      if {$hy2 < $y2} { lappend cut [list $mx1 $hy2 $mx2 $y2] }
    }
    set pieces $cut
  }
  return $pieces
}

# Repeater band along the middle of the horizontal channel, for the
# repeaters of the registered hops between the west strip and the east
# column and for the clock legs to both. Where it crosses the clock band,
# the clock band holds the rows.
set repeater_band 2.88
set repeater_box [list $west_x [expr {$channel_mid - $repeater_band / 2}] \
                       $column_x [expr {$channel_mid + $repeater_band / 2}]]
set repeater_boxes [box_minus $repeater_box [list $clock_box]]

# A second band runs along the south corridor between the port band and the
# partitions, for the westward direction of the crossing link, which keeps
# to this corridor (see Crossing link ends below)
set corridor_mid [expr {($south_band + $south_y) / 2}]
set corridor_box [list $west_x [expr {$corridor_mid - $repeater_band / 2}] \
                       $column_x [expr {$corridor_mid + $repeater_band / 2}]]
lappend repeater_boxes {*}[box_minus $corridor_box [list $clock_box]]

set keepout_box [list $column_x $keepout_y $die_width $die_height]
create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[dbu_box $keepout_box]
}

# Channels, corridor and north strip, less the bands
set band_boxes [concat [list $clock_box] $repeater_boxes]
foreach {quadrant box} $port_bands {
  lappend band_boxes $box
}
set channel_boxes [list \
  [list $west_x 0 $column_x $south_y] \
  [list $west_x [expr {$north_y - $channel}] $column_x $north_y] \
  [list [expr {$west_x + $part_width}] $south_y $east_x $die_height] \
  [list $west_x $north_band_y $column_x $die_height]]
foreach box $channel_boxes {
  foreach piece [box_minus $box $band_boxes] {
    create_blockage -region $piece
  }
}

# The clock and repeater bands are blocked for global placement only, so
# that no logic settles there. The grid script lets their straps in, and
# clock.tcl removes them before detailed placement, which leaves the bands
# to the repair buffers and the clock tree.
set blockage [odb::dbBlockage_create $block {*}[dbu_box $clock_box]]
odb::dbBoolProperty_create $blockage clock_band 1
foreach box $repeater_boxes {
  set blockage [odb::dbBlockage_create $block {*}[dbu_box $box]]
  odb::dbBoolProperty_create $blockage repeater_band 1
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows are kept in the west strip, the east column below the keep-out and
# the bands, less a halo around each SRAM; pieces too short for taps go.
set halo 2.0
set min_row 5.0
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# The east column's rows stop one row short of the keep-out, and every row
# one row short of the die's south and north edges, since a rail on such an
# edge has no strap to reach it (the first routed top's VSS rail along the
# south edge was fed only from its ends)
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set row_boxes [concat \
  [list [list 0 0 $west_x $die_height] [list $column_x 0 $die_width [expr {$keepout_y - $row_height}]]] \
  $band_boxes]

set keep_out_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "dsa_part"} {
    set box [$inst getBBox]
    lappend keep_out_of [list \
      [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}

set row_count 0
foreach row [$block getRows] {
  set site   [$row getSite]
  set orient [$row getOrient]
  set row_box [$row getBBox]
  set bottom [expr {[$row_box yMin] / double($dbu)}]
  set top    [expr {[$row_box yMax] / double($dbu)}]
  odb::dbRow_destroy $row
  if {$bottom < $row_height - 1e-6 || $top > $die_height - $row_height + 1e-6} continue

  # Abutting spans become one row, so that the grid gives it rails and
  # vias along its whole length
  set spans {}
  foreach box $row_boxes {
    lassign $box x1 y1 x2 y2
    if {$bottom >= $y1 - 1e-6 && $top <= $y2 + 1e-6} {
      lappend spans [list $x1 $bottom $x2 $top]
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 2] + 1e-6} {
      lset merged end 2 [expr {max([lindex $merged end 2], [lindex $span 2])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    foreach piece [box_minus $span $keep_out_of] {
      lassign $piece a y1 b y2
      if {$y1 > $bottom + 1e-6 || $y2 < $top - 1e-6} continue
      set first [expr {int(ceil($a / $site_width - 1e-9))}]
      set last  [expr {int(floor($b / $site_width + 1e-9))}]
      if {($last - $first) * $site_width < $min_row} continue
      odb::dbRow_create $block "ROW_$row_count" $site [expr {round($first * $site_width * $dbu)}] \
        [$row_box yMin] $orient HORIZONTAL [expr {$last - $first}] [$site getWidth]
      incr row_count
    }
  }
}
utl::info FLW 901 "Top rows: $row_count pieces in the strips, the east column and the bands."

# ----------------------------------------------------------------------------
# Port buffer bands
# ----------------------------------------------------------------------------

# Exclusive regions, filled with the quadrant port buffers before placement
foreach {quadrant box} $port_bands {
  set region [odb::dbRegion_create $block "ports_q$quadrant"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dbu_box $box]
  odb::dbGroup_create $region "ports_q$quadrant"
}


# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Each fence is sized so that its cells fill 48% of its rows once scan,
# port, hold and repair buffers have been added. The growth from the
# synthesized area (flops counted at their scan twins) to the routed cells
# inside each box was 1.37 in the west strip and 1.18 in the east column in
# top-route-10, whose routed-timing repair added the hold buffers, and the
# factors below leave a margin of about 6% over those. The west
# fence grows about the horizontal channel, the east one down from the
# keep-out, and the two regions of the crossing link's westward flops up
# from the south end of the strip and of the column.
source [file join [file dirname [info script]] fences.tcl]

set fence_utilization 0.48
set link_width $west_strip
set fences [list \
  west      [list 0 $west_x]                                  $channel_mid both 1.45 \
  east      [list $column_x $die_width]                       $keepout_y   down 1.25 \
  link_west [list [expr {$west_x - $link_width}] $west_x]     $row_height  up   1.35 \
  link_east [list $column_x [expr {$column_x + $link_width}]] $row_height  up   1.35]

proc row_area {x1 y1 x2 y2} {
  global block dbu
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set a [expr {max($x1, [$box xMin] / double($dbu))}]
    set b [expr {min($x2, [$box xMax] / double($dbu))}]
    set c [expr {max($y1, [$box yMin] / double($dbu))}]
    set d [expr {min($y2, [$box yMax] / double($dbu))}]
    if {$b > $a && $d > $c} {
      set area [expr {$area + ($b - $a) * ($d - $c)}]
    }
  }
  return $area
}

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
# Hierarchical names arrive with escaped dividers (u_lsx\/...)
set members {}
set cell_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set fence [inst_fence $inst]
  if {$fence eq ""} continue
  dict lappend members $fence $inst
  set master [$inst getMaster]
  # A flop is counted at the size of the scan twin that replaces it
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  dict set cell_area $fence [expr {([dict exists $cell_area $fence] ? [dict get $cell_area $fence] : 0.0) \
    + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

foreach {name span anchor direction growth} $fences {
  if {![dict exists $members $name]} {
    error "fence $name: no instance matches [dict get $::fence_patterns $name]"
  }
  set cells [dict get $members $name]
  set area [dict get $cell_area $name]

  lassign $span x1 x2
  set need [expr {$area * $growth / $fence_utilization}]
  set reach $row_height
  while 1 {
    switch $direction {
      both {
        set y1 [expr {max(0.0, $anchor - $reach)}]
        set y2 [expr {min($die_height, $anchor + $reach)}]
      }
      down {
        set y1 [expr {max(0.0, $anchor - 2 * $reach)}]
        set y2 $anchor
      }
      up {
        set y1 $anchor
        set y2 [expr {min($die_height, $anchor + 2 * $reach)}]
      }
    }
    set rows [row_area $x1 $y1 $x2 $y2]
    if {$rows >= $need} break
    set whole [expr {$y1 <= 0.0 && $y2 >= $die_height || $direction eq "down" && $y1 <= 0.0
                     || $direction eq "up" && $y2 >= $die_height}]
    if {$whole} {
      utl::warn FLW 905 [format "Fence %s: %.0f um2 of cells need %.0f um2 of rows at %.0f%%, the whole span has %.0f." \
        $name $area $need [expr {100 * $fence_utilization}] $rows]
      break
    }
    set reach [expr {$reach + $row_height}]
  }

  set region [odb::dbRegion_create $block "fence_$name"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dbu_box [list $x1 $y1 $x2 $y2]]
  set group [odb::dbGroup_create $region "fence_$name"]
  foreach inst $cells {
    $group addInst $inst
  }
  # Kept for the utilization report, since the fences are lifted later
  odb::dbStringProperty_create $block fence_$name [format "%.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
  utl::info FLW 903 [format "Fence %s: %d cells, %.0f um2, rows %.0f um2 in %.2f-%.2f x %.2f-%.2f um (%.1f%% synthesized, %.1f%% grown)." \
    $name [llength $cells] $area $rows $x1 $x2 $y1 $y2 [expr {100.0 * $area / $rows}] [expr {100.0 * $area * $growth / $rows}]]
}

source [file join [file dirname [info script]] pins.tcl]
