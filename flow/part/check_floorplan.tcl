# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Checks macro row, pin sides, tracks and reserved M6
# ----------------------------------------------------------------------------

# Reads the database named by FLOORPLAN_DB and ends with an error on any fault.

read_db $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
    if {[llength $::faults] <= 20} { puts "FAULT $text" }
}

# Offset of the first track and pitch of a layer's preferred direction
set layer_grid {M4 {48 24} M5 {48 24} M6 {64 32} M7 {64 32}}

# ---- Tracks ----------------------------------------------------------------

dict for {layer grid} $layer_grid {
    lassign $grid pitch offset
    set tracks [$block findTrackGrid [$tech findLayer $layer]]
    set axis [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? [$tracks getGridY] : [$tracks getGridX]}]
    if {[lindex $axis 0] != $offset} { fault "$layer tracks start at [lindex $axis 0], not $offset" }
}

set m6_tracks [$block findTrackGrid [$tech findLayer M6]]
set m6_used {}
foreach y [$m6_tracks getGridY] { dict set m6_used $y 1 }
for {set y 32} {$y < [$die yMax]} {incr y 64} {
    set index [expr {($y - 32) / 64}]
    set reserved [expr {$index % 5 == 4}]
    if {$reserved && [dict exists $m6_used $y]} { fault "reserved M6 track at $y is open" }
    if {!$reserved && ![dict exists $m6_used $y]} { fault "M6 track at $y is missing" }
}

# ---- Bank macros -----------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [list [$inst getName] $inst] }
}
if {[llength $banks] != 8} { fault "[llength $banks] bank macros, not 8" }

# Banks 0 to 3 (half 0) are mirrored, and each faces its half-1 partner.
set index 0
foreach bank [lsort -dictionary -index 0 $banks] {
    set inst [lindex $bank 1]
    set want [expr {$index < 4 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} { fault "[$inst getName] is [$inst getOrient], not $want" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fault "[$inst getName] is not fixed" }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {($centre - 24) % 48} { fault "[$inst getName]/[[$iterm getMTerm] getName] at y $centre is off the M4 tracks"; break }
    }
    incr index
}

set previous_right -1
foreach bank [lsort -integer -index 0 [lmap bank $banks { list [[[lindex $bank 1] getBBox] xMin] [lindex $bank 1] }]] {
    set box [[lindex $bank 1] getBBox]
    if {[$box xMin] < $previous_right} { fault "[[lindex $bank 1] getName] overlaps its west neighbour" }
    set previous_right [$box xMax]
}

# ---- Pins ------------------------------------------------------------------

foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pins [$port getBPins]
    if {![llength $pins]} { fault "$name has no pin"; continue }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    if {![dict exists $layer_grid $layer]} { fault "$name is on $layer"; continue }
    lassign [dict get $layer_grid $layer] pitch offset
    set across [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $y : $x}]
    if {($across - $offset) % $pitch} { fault "$name on $layer at $across is off the half-pitch tracks" }
    if {$layer eq "M6" && (($across - $offset) / $pitch) % 5 == 4} { fault "$name is on a reserved M6 track" }

    switch -glob $name {
        q_* {
            if {[$box yMax] != [$die yMax]} { fault "$name is not on the north edge" }
        }
        mem_* - pg_* - rst_n - scan_* {
            if {[$box xMin] != [$die xMin]} { fault "$name is not on the west edge" }
            if {$y > 55 * $dbu} { fault "$name lies [expr {double($y) / $dbu}] um from the inner corner" }
        }
        clk {
            if {[$box xMax] != [$die xMax] || $y > 5 * $dbu} { fault "clk is not at the inner corner" }
        }
    }
}

# ---- Supply straps ---------------------------------------------------------

foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne "M6"} continue
            set first [expr {int(ceil(([$wire yMin] - 16 - 32) / 64.0))}]
            for {set track $first} {32 + 64 * $track - 16 < [$wire yMax]} {incr track} {
                if {$track % 5 == 4} { fault "$supply strap at [$wire yMin] covers a reserved M6 track"; break }
            }
        }
    }
}

# ---- Verdict ---------------------------------------------------------------

if {[llength $faults]} {
    utl::error FLW 920 "Floorplan check: [llength $faults] faults."
}
puts "Floorplan check: clean ([llength $banks] macros, [llength [$block getBTerms]] ports)."
