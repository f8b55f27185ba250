# ----------------------------------------------------------------------------
# pins.tcl
# Partition pins by group, in bit order
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]

# Track centres of a layer along x or y, in microns, within a window
proc track_positions {layer axis low high} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set positions {}
    foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        set um [expr {double($position) / $dbu}]
        if {$um >= $low && $um <= $high} { lappend positions [list $um $layer] }
    }
    return $positions
}

# Ports whose names match, in bit order
proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [lsort -dictionary $names]
}

# Spread pins evenly over the slots, in order
proc spread {names slots} {
    if {[llength $names] > [llength $slots]} {
        utl::error FLW 902 "[llength $names] pins for [llength $slots] slots."
    }
    set step [expr {double([llength $slots]) / [llength $names]}]
    set placed {}
    for {set i 0} {$i < [llength $names]} {incr i} {
        lappend placed [lindex $names $i] [lindex $slots [expr {int($i * $step)}]]
    }
    return $placed
}

# A pin of a given port on a die edge, centred on a track. The database is
# written directly because the pin placer snaps to the first track pattern
# only, which misses the M6 tracks once every fifth one is reserved. The pin
# depth (70 nm on M6, 84 nm below) meets the layer's minimum area.
proc place_edge_pin {name layer edge position} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set half  [expr {[$tech_layer getWidth] / 2}]
    set depth [expr {$layer eq "M6" ? 70 : 84}]
    set at    [expr {round($position * $dbu)}]
    switch $edge {
        west  { set box [list [$die xMin] [expr {$at - $half}] [expr {[$die xMin] + $depth}] [expr {$at + $half}]] }
        east  { set box [list [expr {[$die xMax] - $depth}] [expr {$at - $half}] [$die xMax] [expr {$at + $half}]] }
        north { set box [list [expr {$at - $half}] [expr {[$die yMax] - $depth}] [expr {$at + $half}] [$die yMax]] }
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { utl::error FLW 904 "No port $name." }
    foreach old [$port getBPins] { odb::dbBPin_destroy $old }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $tech_layer {*}$box
    $pin setPlacementStatus FIRM
}

# ---- Quadrant port: north edge ---------------------------------------------

# Operand chunk c (lanes 4c to 4c+3 of each half) sits above bank pair c, with
# the result data of the same lanes between its two halves. The control pins
# take the middle, over the map.
set chunk_bits 128
set north {}
for {set chunk 0} {$chunk < 4} {incr chunk} {
    if {$chunk == 2} {
        set data_buses {q_opd_lo* q_opd_hi* q_res_data*}
        foreach name [ports q_*] {
            set data 0
            foreach pattern $data_buses { if {[string match $pattern $name]} { set data 1 } }
            if {!$data} { lappend north $name }
        }
    }
    foreach bus {q_opd_lo q_res_data q_opd_hi} {
        for {set bit [expr {$chunk * $chunk_bits}]} {$bit < ($chunk + 1) * $chunk_bits} {incr bit} {
            lappend north "$bus\[$bit\]"
        }
    }
}

set north_slots [lsort -real -index 0 [track_positions M5 x 1.0 [expr {$die_width - 1.0}]]]
foreach {name slot} [spread $north $north_slots] {
    place_edge_pin $name M5 north [lindex $slot 0]
}

# ---- Memory and page-control ports: west edge ------------------------------

# Within 55 um of the inner (south) corner, on every free M4 and M6 track.
# Write data takes the lower part of the window, next to the strip under the
# macro row that leads to the banks, and read data, which comes from the
# collector north of the row, takes the upper part.
set west [concat \
    [ports mem_req_wdata*] \
    [ports rst_n scan_en scan_in* scan_out*] \
    [ports pg_*] \
    [lsearch -all -inline -not -glob [ports mem_*] mem_*data*] \
    [ports mem_rsp_rdata*]]

# M6 tracks under the supply straps are left out.
set straps {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M6"} {
                lappend straps [list [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
            }
        }
    }
}
set clearance 0.048
set m6_slots {}
foreach slot [track_positions M6 y 1.0 55.0] {
    set y [lindex $slot 0]
    set free 1
    foreach strap $straps {
        if {$y + $clearance > [lindex $strap 0] && $y - $clearance < [lindex $strap 1]} { set free 0 }
    }
    if {$free} { lappend m6_slots $slot }
}

set west_slots [lsort -real -index 0 [concat [track_positions M4 y 1.0 55.0] $m6_slots]]
foreach {name slot} [spread $west $west_slots] {
    place_edge_pin $name [lindex $slot 1] west [lindex $slot 0]
}

# ---- Clock: inner corner ---------------------------------------------------

set clock_slot [lindex $m6_slots 0]
place_edge_pin clk M6 east [lindex $clock_slot 0]

# ---- Check -----------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 903 "Pins left unplaced: [lrange $unplaced 0 9]"
}
