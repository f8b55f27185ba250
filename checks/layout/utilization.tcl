# ----------------------------------------------------------------------------
# utilization.tcl
# Utilization of a partition or top database
# ----------------------------------------------------------------------------

# Cell area counts every standard cell but fill, so buffers, hold buffers,
# scan flops, the clock tree and taps are in. Fill and decap cells (both
# CORE SPACER in the kit) are left out. A figure above its limit, or a
# figure that cannot be taken, ends the run with an error.

foreach name {CHECK_DB CHECK_LEVEL UTILIZATION_LIMIT} {
  if {![info exists ::env($name)]} {
    utl::error CHK 101 "$name is not set."
  }
}
set level $::env(CHECK_LEVEL)
set limit $::env(UTILIZATION_LIMIT)
if {$level ni {part top}} {
  utl::error CHK 102 "CHECK_LEVEL must be part or top, not '$level'."
}
if {![file exists $::env(CHECK_DB)]} {
  utl::error CHK 103 "Database $::env(CHECK_DB) does not exist."
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_area {x1 y1 x2 y2} {
  global dbu
  expr {double($x2 - $x1) / $dbu * double($y2 - $y1) / $dbu}
}

# ---- Cells -----------------------------------------------------------------

set cells     {}
set cell_area 0.0
set tap_area  0.0
set fill      0
set blocks    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set area   [box_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    lappend blocks [list [$master getName] $area]
    continue
  }
  switch [$master getType] {
    CORE_SPACER { incr fill; continue }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    default { set cell_area [expr {$cell_area + $area}] }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells [list $x $y $area]
}
if {![llength $cells]} {
  utl::error CHK 104 "No standard cells in $::env(CHECK_DB)."
}

puts [format "%-40s %12d" "standard cells and taps" [llength $cells]]
puts [format "%-40s %12d" "fill and decap cells (not counted)" $fill]
puts [format "%-40s %12.1f" "cell area (um2)" $cell_area]
puts [format "%-40s %12.1f" "tap area (um2)" $tap_area]
set used_area [expr {$cell_area + $tap_area}]
set failures {}

# ---- Partition -------------------------------------------------------------

if {$level eq "part"} {
  set core [$block getCoreArea]
  set core_area [box_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set macro_area 0.0
  foreach entry $blocks {
    set macro_area [expr {$macro_area + [lindex $entry 1]}]
  }
  set free_area [expr {$core_area - $macro_area}]
  set figure [expr {100.0 * $used_area / $free_area}]
  puts [format "%-40s %12.1f" "core area (um2)" $core_area]
  puts [format "%-40s %12.1f" "macro footprints, [llength $blocks] (um2)" $macro_area]
  puts [format "%-40s %12.1f" "core less macros (um2)" $free_area]
  puts [format "%-40s %11.1f%%" "utilization without taps" [expr {100.0 * $cell_area / $free_area}]]
  puts [format "%-40s %11.1f%%  (limit %s%%)" "utilization, core less macros" $figure $limit]
  if {$figure > $limit} {
    lappend failures [format "partition utilization %.1f%% is over %s%%" $figure $limit]
  }
}

# ---- Top: whole free area --------------------------------------------------

# The keep-out is the box the floorplan obstructs on every routing layer.
if {$level eq "top"} {
  set die [$block getDieArea]
  set die_area [box_area [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set partition_area 0.0
  set macro_area 0.0
  set partitions 0
  foreach entry $blocks {
    lassign $entry name area
    if {$name eq "dsa_part"} {
      incr partitions
      set partition_area [expr {$partition_area + $area}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
  }
  set keepouts {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set keepouts [lsort -unique $keepouts]
  if {![llength $keepouts]} {
    utl::error CHK 105 "No keep-out obstruction in $::env(CHECK_DB)."
  }
  set keepout_area 0.0
  foreach box $keepouts {
    set keepout_area [expr {$keepout_area + [box_area {*}$box]}]
  }
  set free_area [expr {$die_area - $partition_area - $macro_area - $keepout_area}]
  puts [format "%-40s %12.1f" "die area (um2)" $die_area]
  puts [format "%-40s %12.1f" "partitions, $partitions (um2)" $partition_area]
  puts [format "%-40s %12.1f" "macros, [expr {[llength $blocks] - $partitions}] (um2)" $macro_area]
  puts [format "%-40s %12.1f" "keep-out (um2)" $keepout_area]
  puts [format "%-40s %12.1f" "free area (um2)" $free_area]
  puts [format "%-40s %11.1f%%  (reported only)" "utilization, whole free area" \
    [expr {100.0 * $used_area / $free_area}]]
}

# ---- Top: fenced regions ---------------------------------------------------

# A fence box comes from its region while the regions exist, and from the
# block property of the same name ("x1 y1 x2 y2" in um) once they are lifted.
# The figure is the cell area whose centres lie in the box over the row area
# inside it, as the floorplan sizes the fences.
if {$level eq "top"} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fenced_cells 0.0
  set fenced_rows  0.0
  # The west and east fences must be there; any other fence found is
  # held to the same limit
  set fences {fence_west fence_east}
  foreach region [$block getRegions] {
    if {[string match fence_* [$region getName]]} { lappend fences [$region getName] }
  }
  foreach name {link_west link_east} {
    if {[odb::dbStringProperty_find $block fence_$name] ne "NULL"} { lappend fences fence_$name }
  }
  foreach fence [lsort -unique $fences] {
    set region [$block findRegion $fence]
    set property [odb::dbStringProperty_find $block $fence]
    set members {}
    if {$region ne "NULL"} {
      set box [lindex [$region getBoundaries] 0]
      set fence_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set source region
      foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
          set master [$inst getMaster]
          lappend members [box_area 0 0 [$master getWidth] [$master getHeight]]
        }
      }
    } elseif {$property ne "NULL"} {
      set fence_box [lmap value [$property getValue] { expr {round($value * $dbu)} }]
      set source property
    } else {
      lappend failures "no box for $fence (neither a region nor a block property of that name)"
      continue
    }
    lassign $fence_box x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} {
      lappend failures "$fence box '$fence_box' is empty"
      continue
    }
    set area 0.0
    set count 0
    foreach cell $cells {
      lassign $cell x y cell_size
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        incr count
        set area [expr {$area + $cell_size}]
      }
    }
    set row_area 0.0
    foreach row $rows {
      lassign $row a b c d
      set width  [expr {min($c, $x2) - max($a, $x1)}]
      set height [expr {min($d, $y2) - max($b, $y1)}]
      if {$width > 0 && $height > 0} {
        set row_area [expr {$row_area + double($width) / $dbu * double($height) / $dbu}]
      }
    }
    if {$row_area <= 0} {
      lappend failures "$fence has no rows"
      continue
    }
    set figure [expr {100.0 * $area / $row_area}]
    set fenced_cells [expr {$fenced_cells + $area}]
    set fenced_rows  [expr {$fenced_rows + $row_area}]
    puts [format "%-40s %s" "$fence box (um, from $source)" \
      [join [lmap value $fence_box { format %.2f [expr {double($value) / $dbu}] }]]]
    puts [format "%-40s %12d" "  cells" $count]
    puts [format "%-40s %12.1f" "  cell area (um2)" $area]
    puts [format "%-40s %12.1f" "  row area (um2)" $row_area]
    if {[llength $members]} {
      puts [format "%-40s %12d" "  fence members" [llength $members]]
      puts [format "%-40s %11.1f%%  (reported only)" "  members alone" \
        [expr {100.0 * [tcl::mathop::+ {*}$members] / $row_area}]]
    }
    puts [format "%-40s %11.1f%%  (limit %s%%)" "  utilization" $figure $limit]
    if {$figure > $limit} {
      lappend failures [format "%s utilization %.1f%% is over %s%%" $fence $figure $limit]
    }
  }
  if {$fenced_rows > 0} {
    puts [format "%-40s %11.1f%%" "utilization, fenced regions together" [expr {100.0 * $fenced_cells / $fenced_rows}]]
  }
}

# ---- Verdict ---------------------------------------------------------------

if {[llength $failures]} {
  utl::error CHK 106 "Utilization check failed: [join $failures {; }]."
}
puts "Utilization check: clean."
