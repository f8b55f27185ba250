# ----------------------------------------------------------------------------
# place.tcl
# Port buffers and rules before global placement
# ----------------------------------------------------------------------------

global block

source [file join [file dirname [info script]] rules.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each signal port but the quadrant ports and the clocks gets a buffer at
# its pin.
# The buffer joins the fence of the logic it serves, or the placer would
# push it out of the region next to the pin.
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {q[0-3]_*} $name] || $name in {clk aclk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} continue

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$die xMin] / double($dbu) + 1.0), [$die xMax] / double($dbu) - 1.0)}]

  set partner [[lindex [$net getITerms] 0] getInst]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  set group [$partner getGroup]
  if {$group ne "NULL"} {
    $group addInst [$block findInst [get_full_name $buffer]]
  }
  incr buffered
}
utl::info FLW 921 "Port buffers: $buffered."
