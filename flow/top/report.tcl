# ----------------------------------------------------------------------------
# report.tcl
# Figures of the top after global placement
# ----------------------------------------------------------------------------

# The flow sources this file inside a procedure
global dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um2 {box} {
  global dbu
  expr {[$box dx] / double($dbu) * [$box dy] / double($dbu)}
}

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

# Logic rows lie in the west strip and the east column, outside the bands
set die [$block getDieArea]
set west_edge [[[$block findInst u_part0] getBBox] xMin]
set east_edge [expr {[$die xMax] - round([$die dx] / 5.0)}]
set row_area 0.0
set logic_row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um2 $box]}]
  if {[$box xMax] <= $west_edge || [$box xMin] >= $east_edge} {
    set logic_row_area [expr {$logic_row_area + [um2 $box]}]
  }
}

puts [format "top cells           %8d" $cells]
puts [format "top cell area       %8.0f um2" $cell_area]
puts [format "macro area          %8.0f um2" $macro_area]
puts [format "free row area       %8.0f um2" $row_area]
puts [format "free-area use       %8.1f %%" [expr {100.0 * $cell_area / $row_area}]]
puts [format "logic row area      %8.0f um2" $logic_row_area]

foreach region [$block getRegions] {
  set area 0.0
  set count 0
  set boxes [$region getBoundaries]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      incr count
    }
  }
  set rows 0.0
  foreach box $boxes {
    foreach row [$block getRows] {
      set r [$row getBBox]
      set w [expr {min([$box xMax], [$r xMax]) - max([$box xMin], [$r xMin])}]
      set h [expr {min([$box yMax], [$r yMax]) - max([$box yMin], [$r yMin])}]
      if {$w > 0 && $h > 0} {
        set rows [expr {$rows + $w / double($dbu) * $h / double($dbu)}]
      }
    }
  }
  puts [format "region %-12s %6d cells %8.0f um2 of %8.0f um2 rows  %5.1f %%" \
    [$region getName] $count $area $rows [expr {$rows > 0 ? 100.0 * $area / $rows : 0}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
