# ----------------------------------------------------------------------------
# rules.tcl
# Manufacturability rules of the top
# ----------------------------------------------------------------------------

# The flow sources this file at several steps, so each rule is idempotent
global block

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25

# Clock nets above the leaf buffers stay on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# ----------------------------------------------------------------------------
# Every fifth M7 track left free
# ----------------------------------------------------------------------------

# The single M7 pattern becomes four patterns at five pitches, which leaves
# out track 4, 9, 14 and so on from the die's west edge.
set layer [$tech findLayer M7]
set grid  [$block findTrackGrid $layer]
if {$grid ne "NULL" && [$grid getNumGridPatternsX] == 1} {
  lassign [$grid getGridPatternX 0] origin count step
  set patterns_y {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lappend patterns_y [$grid getGridPatternY $index]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  for {set index 0} {$index < 4} {incr index} {
    set lines [expr {($count - $index + 4) / 5}]
    $grid addGridPatternX [expr {$origin + $index * $step}] $lines [expr {5 * $step}]
  }
  foreach pattern $patterns_y {
    $grid addGridPatternY {*}$pattern
  }
}

# ----------------------------------------------------------------------------
# Padding of wide-input cells
# ----------------------------------------------------------------------------

# One site each side of every cell with four or more signal inputs
set padded {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} continue
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        incr inputs
      }
    }
    if {$inputs >= 4} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
