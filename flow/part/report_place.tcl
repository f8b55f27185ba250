# ----------------------------------------------------------------------------
# report_place.tcl
# Cell counts, utilization and padding of a placement
# ----------------------------------------------------------------------------

# Reads the database named by PLACED_DB. Utilization is the cell area
# (buffers, hold buffers, scan and taps included) over the core less the
# macro footprints. The figure over the whole core counts the macros too.
# A cell with four or more signal inputs and a neighbour in the next site
# ends the report with an error.

read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ---- Counts and areas ------------------------------------------------------

set count      [dict create cells 0 buffers 0 inverters 0 flops 0 scan_flops 0 taps 0 macros 0 slvt 0 lvt 0 rvt 0]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr count macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr count taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    dict incr count cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
        BUF* - HB* { dict incr count buffers }
        INV*       { dict incr count inverters }
        SDF*       { dict incr count scan_flops; dict incr count flops }
        DFF*       { dict incr count flops }
    }
    switch -glob $name {
        *_SL { dict incr count slvt }
        *_L  { dict incr count lvt }
        *_R  { dict incr count rvt }
    }
}

set free_area [expr {$core_area - $macro_area}]
puts [format "%-34s %10d" "standard cells (no taps)" [dict get $count cells]]
puts [format "%-34s %10d" "  buffers" [dict get $count buffers]]
puts [format "%-34s %10d" "  inverters" [dict get $count inverters]]
puts [format "%-34s %10d" "  flops" [dict get $count flops]]
puts [format "%-34s %10d" "  scan flops" [dict get $count scan_flops]]
puts [format "%-34s %10d" "taps" [dict get $count taps]]
puts [format "%-34s %10d" "macros" [dict get $count macros]]
puts [format "%-34s %9.1f%%" "SLVT share of cells" [expr {100.0 * [dict get $count slvt] / [dict get $count cells]}]]
puts [format "%-34s %9.1f%%" "LVT share of cells" [expr {100.0 * [dict get $count lvt] / [dict get $count cells]}]]
puts [format "%-34s %10.1f" "cell area (um2)" $cell_area]
puts [format "%-34s %10.1f" "tap area (um2)" $tap_area]
puts [format "%-34s %10.1f" "macro area (um2)" $macro_area]
puts [format "%-34s %10.1f" "core area (um2)" $core_area]
puts [format "%-34s %9.1f%%" "utilization, core less macros" [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]
puts [format "%-34s %9.1f%%" "utilization, whole core" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ---- Padding ---------------------------------------------------------------

# Every cell with four or more signal inputs keeps one free site each side,
# or a fill cell there once the layout is routed.
set site_width 0
foreach row [$block getRows] { set site_width [[$row getSite] getWidth]; break }
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded 0
set crowded {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] left right inst
        set inputs 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
        if {$inputs < 4} continue
        incr padded
        if {$i > 0 && $left - [lindex $cells $i-1 1] < $site_width} { lappend crowded [$inst getName] }
        if {$i < [llength $cells] - 1 && [lindex $cells $i+1 0] - $right < $site_width} { lappend crowded [$inst getName] }
    }
}
puts [format "%-34s %10d" "cells with 4+ inputs" $padded]
puts [format "%-34s %10d" "  of them without a free site" [llength [lsort -unique $crowded]]]
if {[llength $crowded]} {
    utl::error FLW 922 "Padding missing beside [lrange [lsort -unique $crowded] 0 4]"
}
