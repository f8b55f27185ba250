# ----------------------------------------------------------------------------
# congestion.tcl
# Global-route congestion of the corridors after placement
# ----------------------------------------------------------------------------

# Arguments come from the environment: ODB, GUIDES, and ROUTED where the
# guides come from the flow's own global route
read_db $::env(ODB)
source [file join [file dirname [info script]] rules.tcl]

if {![info exists ::env(ROUTED)]} {
  global_route -allow_congestion -guide_file $::env(GUIDES)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Wires across each corridor
# ----------------------------------------------------------------------------

# A guide counts where it runs along a corridor across a cut through the
# middle of each partition column. The plan holds each corridor to 60% of
# its M4 and M6 tracks.
set south_box [[[ord::get_db_block] findInst u_part0] getBBox]
set north_box [[[ord::get_db_block] findInst u_part2] getBBox]
set east_box  [[[ord::get_db_block] findInst u_part1] getBBox]
set corridors [list \
  south      0.0 [expr {[$south_box yMin] / 1000.0}] \
  horizontal [expr {[$south_box yMax] / 1000.0}] [expr {[$north_box yMin] / 1000.0}]]
set cuts [list [expr {([$south_box xMin] + [$south_box xMax]) / 2000.0}] \
               [expr {([$east_box xMin] + [$east_box xMax]) / 2000.0}]]

# The west strip is crossed vertically at the channel's middle by every
# load/store beat and both west memory ports
set strip_x   [$south_box xMin]
set strip_cut [expr {([$south_box yMax] + [$north_box yMin]) / 2}]
set strip_used {}

set used {}
set net ""
set file [open $::env(GUIDES)]
while {[gets $file line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $line] != 5} continue
  lassign $line x1 y1 x2 y2 layer
  if {$layer in {M3 M5 M7} && $x2 <= $strip_x && $y1 < $strip_cut && $y2 > $strip_cut} {
    dict set strip_used $layer $net 1
  }
  if {$layer ni {M4 M6}} continue
  foreach cut $cuts {
    set cut_x [expr {round($cut * $dbu)}]
    if {$x1 > $cut_x || $x2 < $cut_x} continue
    foreach {name low high} $corridors {
      if {$y1 >= round($low * $dbu) && $y2 <= round($high * $dbu)} {
        dict set used "$name $cut" $layer $net 1
      }
    }
  }
}
close $file

foreach {name low high} $corridors {
  set tracks 0
  foreach layer {M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    foreach y [$grid getGridY] {
      if {$y > round($low * $dbu) && $y < round($high * $dbu)} { incr tracks }
    }
  }
  foreach cut $cuts {
    set wires 0
    foreach layer {M4 M6} {
      if {[dict exists $used "$name $cut" $layer]} {
        incr wires [dict size [dict get $used "$name $cut" $layer]]
      }
    }
    puts [format "corridor %-10s at x %6.2f um: %4d M4/M6 wires on %4d tracks (%.0f%%, limit 60%%)" \
      $name $cut $wires $tracks [expr {100.0 * $wires / $tracks}]]
  }
}

set wires 0
set tracks 0
foreach layer {M3 M5 M7} {
  if {[dict exists $strip_used $layer]} { incr wires [dict size [dict get $strip_used $layer]] }
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  foreach x [$grid getGridX] {
    if {$x < $strip_x} { incr tracks }
  }
}
puts [format "west strip at y %6.2f um: %4d M3/M5/M7 wires on %4d tracks (%.0f%%)" \
  [expr {$strip_cut / double($dbu)}] $wires $tracks [expr {100.0 * $wires / $tracks}]]
