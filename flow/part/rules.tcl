# ----------------------------------------------------------------------------
# rules.tcl
# Manufacturability rules applied as tightening
# ----------------------------------------------------------------------------

# Sourced before every step that places cells or routes, since neither the
# padding nor the layer settings are kept in the database.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---- Padding of wide-input cells -------------------------------------------

# One site each side of every kit cell with four or more signal inputs
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![$master isCore]} continue
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
        if {$inputs >= 4} { lappend padded_masters [$master getName] }
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1

# ---- Reserved M6 tracks ----------------------------------------------------

# One M6 track in five is kept for the core's long wires, and the track grid
# is rebuilt without them, so neither router nor pin placer can use them.
# The reserved tracks are those with index k mod 5 == 2. The partition has
# 2430 M6 tracks, and a mirrored copy puts track k on track 2429 - k, which
# keeps this set (and no other residue) in place. All four copies then
# reserve the same tracks of the top.
set m6         [$tech findLayer M6]
set m6_grid    [$block findTrackGrid $m6]
set m6_reserve 2
if {$m6_grid ne "NULL" && [$m6_grid getNumGridPatternsY] == 1} {
    set across [$m6_grid getGridX]
    set along  [$m6_grid getGridY]
    set pitch  [expr {[lindex $along 1] - [lindex $along 0]}]
    odb::dbTrackGrid_destroy $m6_grid

    set m6_grid [odb::dbTrackGrid_create $block $m6]
    $m6_grid addGridPatternX [lindex $across 0] [llength $across] [expr {[lindex $across 1] - [lindex $across 0]}]
    for {set phase 0} {$phase < 5} {incr phase} {
        if {$phase == $m6_reserve} continue
        set count [expr {([llength $along] - $phase + 4) / 5}]
        $m6_grid addGridPatternY [lindex $along $phase] $count [expr {5 * $pitch}]
    }
}

# ---- Clock layers ----------------------------------------------------------

# Clock nets above the leaf buffers stay on M5 and M6, and the tree is
# estimated with M5 wires.
set_routing_layers -clock M5-M6
set_wire_rc -clock -layer M5
