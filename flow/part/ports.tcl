# ----------------------------------------------------------------------------
# ports.tcl
# Port buffers held at their pins
# ----------------------------------------------------------------------------

# Global placement pulls a port buffer towards the logic it serves, which
# left output buffers up to 160 um from their pins. The top then saw the
# partition's own wire behind the pin, and its slew at the top's first load
# broke the limit. Every port buffer is moved back next to its pin here, so
# that the pin is driven or loaded by one buffer and the timing view holds
# for any wire the top adds; repair then buffers the wire inside.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set inset [expr {round(0.5 * $dbu)}]

# ---- Scan ports --------------------------------------------------------------

# The chains are stitched after the flow's port buffering, so their ports
# get buffers of their own. A scan output's flop also drives logic, so only
# the port moves behind the buffer.
set library [[[ord::get_db] findMaster BUFx4_ASAP7_75t_R] getLib]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    utl::error FLW 914 "Scan port $name is not stitched."
  }
  # The port keeps a net of its own name, since the netlist writes a net
  # named as a port as that port.
  set buffer [odb::dbInst_create $block [$library findMaster BUFx4_ASAP7_75t_R] "scan_port_buffer_$scan_buffers"]
  set new_net [odb::dbNet_create $block "scan_port_net_$scan_buffers"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  } else {
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  }
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  incr scan_buffers
}

# ---- Every port buffer to its pin ------------------------------------------

# Output buffers are made strong enough for the top's wire. They are kept
# from repair, which otherwise put inverter pairs in their place far from
# the pin.
set moved 0
set far 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set pins [$net getITerms]
  if {[llength $pins] != 1} continue
  set buffer [[lindex $pins 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set cell [$buffer getBBox]
  set distance [expr {abs([$cell xMin] - $x) + abs([$cell yMin] - $y)}]
  if {$distance > 20 * $dbu} { incr far }
  if {[$bterm getIoType] eq "OUTPUT"} {
    $buffer swapMaster [$library findMaster BUFx4_ASAP7_75t_R]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr moved
}
utl::info FLW 915 "Port buffers at their pins: $moved ($far had been over 20 um away), $scan_buffers on scan ports."
