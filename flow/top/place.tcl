# ----------------------------------------------------------------------------
# place.tcl
# Port buffers and rules before global placement
# ----------------------------------------------------------------------------

global block dbu

source [file join [file dirname [info script]] rules.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Scan flops back into their fences
# ----------------------------------------------------------------------------

# The scan swap after the floorplan makes each flop anew, outside any group,
# and an exclusive fence would then keep it away from its own logic
source [file join [file dirname [info script]] fences.tcl]
set rejoined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set fence [inst_fence $inst]
  if {$fence ne ""} {
    [$block findGroup fence_$fence] addInst $inst
    incr rejoined
  }
}
utl::info FLW 923 "Scan flops returned to their fences: $rejoined."

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Fixes a cell on the first site at or after x in the lowest row there
proc fix_on_row {inst x} {
  global block dbu
  set at [expr {round($x * $dbu)}]
  set lowest NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$at < [$box xMin] || $at >= [$box xMax]} continue
    if {$lowest eq "NULL" || [$box yMin] < [[$lowest getBBox] yMin]} { set lowest $row }
  }
  if {$lowest ne "NULL"} {
    set box [$lowest getBBox]
    set site [$lowest getSpacing]
    set column [expr {[$box xMin] + $site * int(ceil(double($at - [$box xMin]) / $site))}]
    $inst setOrient [$lowest getOrient]
    $inst setLocation $column [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row at the south edge under x $x um"
}

# Every signal port gets a buffer at its pin. A quadrant port's buffer
# joins the band of its quadrant, any other joins the fence of the logic it
# serves, or the placer would push it out of the region next to the pin.
# The clock buffers are fixed at their pins in the clock band, which is
# blocked for global placement.
set buffered 0
set unloaded {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0} {
    lappend unloaded $name
    continue
  }

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$die xMin] / double($dbu) + 1.0), [$die xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$die yMin] / double($dbu) + 0.5), [$die yMax] / double($dbu) - 0.5)}]

  set partner [[lindex [$net getITerms] 0] getInst]
  set cell [expr {$name in {clk aclk} ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -net [$net getName] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]]]

  if {[regexp {^q([0-3])_} $name -> quadrant]} {
    set group [$block findGroup ports_q$quadrant]
  } elseif {$name in {clk aclk}} {
    fix_on_row $buffer $x
    set group NULL
  } else {
    set group [$partner getGroup]
  }
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  incr buffered
}
utl::info FLW 921 "Port buffers: $buffered."
if {[llength $unloaded]} {
  utl::warn FLW 922 "Ports without a load, left unbuffered: [llength $unloaded], such as [lrange $unloaded 0 4]."
}
