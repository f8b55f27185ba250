# ----------------------------------------------------------------------------
# floorplan.tcl
# Bank macro row and manufacturability rules
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ---- Bank macros -----------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks [list [$inst getName] $inst]
    }
}
if {[llength $banks] != 8} {
    utl::error FLW 901 "Expected 8 bank macros, found [llength $banks]."
}
set banks [lsort -dictionary -index 0 $banks]

# The row runs along the south edge in four pairs, one for each 128-bit lane
# chunk: pair c holds bank c (half 0) and bank c+4 (half 1), so that both
# halves of a chunk share one channel below the chunk's quadrant pins. The
# first bank of a pair is mirrored (MY) so that both pin edges face the
# channel between them. The memory-port logic takes the west end.
set bank_width   16.72
set pair_channel 4.664
set back_gap     0.56
set row_x        17.28

# The row stands 17.6 um above the core's south edge, so that the memory
# port's write data reaches each channel through the strip below it. With the
# row on the edge these wires had only the narrow west strip and M6 over the
# macros, and with a 9 um strip they still overflowed at its west end.
# A bottom edge on 18.732 um puts every macro pin (0.060 um above its
# 0.288 um step) on an M4 track of the half-pitch grid.
set row_y        18.732

set x $row_x
for {set chunk 0} {$chunk < 4} {incr chunk} {
    set first  [lindex $banks $chunk 0]
    set second [lindex $banks [expr {$chunk + 4}] 0]
    place_macro -macro_name $first -location [list $x $row_y] -orientation MY -exact
    set x [expr {$x + $bank_width + $pair_channel}]
    place_macro -macro_name $second -location [list $x $row_y] -orientation R0 -exact
    set x [expr {$x + $bank_width + $back_gap}]
}

foreach bank $banks {
    [lindex $bank 1] setPlacementStatus FIRM
}

# ---- West strip ------------------------------------------------------------

# The strip west of the row carries the memory port's read data down to its
# pins. A soft blockage keeps the placer's cells out of it, to leave its
# lower layers for routing; legalization and repair may still use it. At
# 12 um wide the strip and the M5 tracks over the first bank pair overflowed
# in global routing by about 100 tracks. The strip is 16 um wide, and the row
# ends 0.3 um short of the core's east edge.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
    [expr {round($row_x * $dbu)}] [expr {round(($row_y + 84.0) * $dbu)}]]
$strip setSoft

# ---- Rules -----------------------------------------------------------------

source [file join [file dirname $::env(DESIGN_CONFIG)] rules.tcl]
