# ----------------------------------------------------------------------------
# pdn_post.tcl
# Removes the power grid's temporary channel obstructions
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set removed 0
foreach obstruction [$block getObstructions] {
  if {[odb::dbBoolProperty_find $obstruction grid_only] ne "NULL"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {!$removed} {
  error "no temporary grid obstruction found"
}

# ----------------------------------------------------------------------------
# Keep-out clear below M8
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set m8_level [[$tech findLayer M8] getRoutingLevel]

set keepouts {}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq [$tech findLayer M1]} {
    lappend keepouts [$obstruction getBBox]
  }
}
if {[llength $keepouts] != 1} {
  error "expected one keep-out obstruction on M1, found [llength $keepouts]"
}
set keepout [lindex $keepouts 0]

set inside 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] >= [$keepout xMax] || [$sbox xMax] <= [$keepout xMin]
          || [$sbox yMin] >= [$keepout yMax] || [$sbox yMax] <= [$keepout yMin]} continue
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$sbox getTechLayer] getRoutingLevel]
      }
      if {$level < $m8_level} {
        incr inside
      }
    }
  }
}
if {$inside} {
  error "$inside grid shapes below M8 lie in the keep-out"
}
