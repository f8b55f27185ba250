# ----------------------------------------------------------------------------
# rails.tcl
# Strap vias for rails on the corridor's edge
# ----------------------------------------------------------------------------

# The flow sources this file inside a procedure
global block

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The temporary grid obstructions over the corridor and channels keep the
# M5 straps off a rail that lies exactly on their edge, such as the top rail
# of the south port bands. Such a rail is then fed only from the end of its
# row, 170 um away (164 mV of drop at sign-off). Each strap that stops within
# two rows of such a rail is carried on to it, and gets the via stack that
# the same strap has on its net's next rail. This is done after placement,
# because a change to the grid ahead of global placement moves every cell.

set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]
set pads [list [$tech findLayer M3] [$tech findLayer M4]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {2 * $row_height}]

# ---- Rails, straps and via stacks of each supply net ----------------------

set carried 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue

  set rails {}
  set straps {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend stacks $sbox
      } elseif {[$sbox getTechLayer] eq $m2 && [$sbox getDX] > [$sbox getDY]} {
        lappend rails $sbox
      } elseif {[$sbox getTechLayer] eq $m5} {
        lappend straps $sbox
      } elseif {[$sbox getTechLayer] in $pads} {
        lappend stacks $sbox
      }
    }
  }

  # Vias and their landing pads, by centre
  array unset at
  foreach via $stacks {
    set key "[expr {([$via xMin] + [$via xMax]) / 2}],[expr {([$via yMin] + [$via yMax]) / 2}]"
    lappend at($key) $via
  }

  foreach strap $straps {
    set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
    foreach rail $rails {
      if {$x < [$rail xMin] || $x > [$rail xMax]} continue
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {[info exists at($x,$y)]} continue

      # Strap ends below the rail, or starts above it
      if {[$strap yMax] < $y && [$strap yMax] >= $y - $reach} {
        set source_y [expr {$y - 2 * $row_height}]
      } elseif {[$strap yMin] > $y && [$strap yMin] <= $y + $reach} {
        set source_y [expr {$y + 2 * $row_height}]
      } else {
        continue
      }
      if {![info exists at($x,$source_y)]} {
        utl::warn FLW 960 [format "No via stack of %s at %.3f %.3f to copy." \
          [$net getName] [expr {$x / 1000.0}] [expr {$source_y / 1000.0}]]
        continue
      }

      set shift [expr {$y - $source_y}]
      set swire [$strap getSWire]
      set top    [$strap yMax]
      set bottom [$strap yMin]
      foreach shape $at($x,$source_y) {
        if {[$shape isVia]} {
          set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set cy [expr {([$shape yMin] + [$shape yMax]) / 2 + $shift}]
          set definition [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          set copy [odb::dbSBox_create [$shape getSWire] $definition $cx $cy STRIPE]
        } else {
          set copy [odb::dbSBox_create [$shape getSWire] [$shape getTechLayer] [$shape xMin] \
            [expr {[$shape yMin] + $shift}] [$shape xMax] [expr {[$shape yMax] + $shift}] STRIPE]
        }
        set top    [expr {max($top, [$copy yMax])}]
        set bottom [expr {min($bottom, [$copy yMin])}]
      }
      odb::dbSBox_create $swire $m5 [$strap xMin] $bottom [$strap xMax] $top STRIPE
      set at($x,$y) {}
      incr carried
    }
  }
}
utl::info FLW 961 "Straps carried to rails on grid obstruction edges: $carried."
