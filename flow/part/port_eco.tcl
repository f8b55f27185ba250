# ----------------------------------------------------------------------------
# port_eco.tcl
# Buffers put back at ports that repair joined logic to
# ----------------------------------------------------------------------------

# Timing-driven placement may leave an inverter at a port in place of its
# buffer, and repair can later join logic onto that port's net (mem_req_valid
# in part-route-9). Each such port gets a buffer next to its pin on the
# routed database, and only the nets touched are routed again, so the rest
# of the layout stays as it was.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set inset   [expr {round(0.5 * $dbu)}]
set library [[[ord::get_db] findMaster BUFx4_ASAP7_75t_R] getLib]

# ---- Ports with logic on their net -----------------------------------------

set eco_nets {}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match scan_in* $name] || [string match scan_out* $name] || $name eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set pins [$net getITerms]
  if {[llength $pins] == 0} continue
  set first [[[lindex $pins 0] getInst] getMaster]
  if {[llength $pins] == 1 && [string match {[BI][UN][FV]*} [$first getName]]} continue

  set buffer  [odb::dbInst_create $block [$library findMaster BUFx4_ASAP7_75t_R] "port_eco_buffer_$added"]
  set new_net [odb::dbNet_create $block "port_eco_net_$added"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach pin $pins {
      $pin disconnect
      $pin connect $new_net
    }
  } else {
    $bterm disconnect
    $bterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]

  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend eco_nets $net $new_net
  utl::info FLW 918 "Port $name meets logic on its net and gets a buffer."
  incr added
}

# ---- Legal placement and routing of the touched nets ------------------------

if {$added > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  check_placement -verbose

  # Any other cell that legalization moved has its nets routed again too
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} continue
    incr moved
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend eco_nets $net }
    }
  }
  set eco_nets [lsort -unique $eco_nets]
  utl::info FLW 919 "Port buffers added: $added, other cells moved: $moved, nets routed again: [llength $eco_nets]."

  global_route -start_incremental
  foreach net $eco_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -verbose 1
}
