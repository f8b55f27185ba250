# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin, layer and area targets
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

# One M6 track in five (index mod 5 == 2) is reserved. The set must map onto
# itself when the partition is mirrored, so that every copy reserves the same
# tracks of the top.
set m6_reserve 2
set m6_count   [expr {([$die yMax] - 32) / 64 + 1}]
if {(($m6_count - 1) - $m6_reserve) % 5 != $m6_reserve} {
    fault "reserved M6 set (mod 5 == $m6_reserve) is not symmetric for $m6_count tracks"
}

set m6_tracks [$block findTrackGrid [$tech findLayer M6]]
set m6_used {}
foreach y [$m6_tracks getGridY] { dict set m6_used $y 1 }
for {set index 0} {$index < $m6_count} {incr index} {
    set y [expr {32 + 64 * $index}]
    set reserved [expr {$index % 5 == $m6_reserve}]
    if {$reserved && [dict exists $m6_used $y]} { fault "reserved M6 track $index at $y is open" }
    if {!$reserved && ![dict exists $m6_used $y]} { fault "M6 track $index at $y is missing" }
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

set window_pins 0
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
    if {$layer eq "M6" && (($across - $offset) / $pitch) % 5 == $m6_reserve} { fault "$name is on a reserved M6 track" }

    switch -glob $name {
        q_* {
            if {[$box yMax] != [$die yMax]} { fault "$name is not on the north edge" }
        }
        mem_* - pg_* - rst_n - scan_* {
            if {[$box xMin] != [$die xMin]} { fault "$name is not on the west edge" }
            if {[$box yMax] - [$die yMin] > 55 * $dbu} {
                fault "$name reaches [expr {double([$box yMax] - [$die yMin]) / $dbu}] um from the inner corner"
            }
            incr window_pins
        }
        clk {
            if {[$box xMax] != [$die xMax] || $y > 5 * $dbu} { fault "clk is not at the inner corner" }
        }
    }
}

if {$window_pins == 0} { fault "no memory or page-control pins found" }

# ---- Supply straps ---------------------------------------------------------

foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne "M6"} continue
            set first [expr {int(ceil(([$wire yMin] - 16 - 32) / 64.0))}]
            for {set track $first} {32 + 64 * $track - 16 < [$wire yMax]} {incr track} {
                if {$track % 5 == $m6_reserve} { fault "$supply strap at [$wire yMin] covers a reserved M6 track"; break }
            }
        }
    }
}

# ---- Routing layers --------------------------------------------------------

# The settings of the flow, and those the database holds once a step has set them
set config [file join [file dirname [file normalize [info script]]] config.mk]
set settings {}
set channel [open $config]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(\S*)} $line -> name value]} { dict set settings $name $value }
}
close $channel
if {[dict exists $settings MAX_CLK_ROUTING_LAYER]} {
    set clock_top [dict get $settings MAX_CLK_ROUTING_LAYER]
} else {
    set clock_top [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]
}
dict set settings MAX_CLK_ROUTING_LAYER $clock_top
set database_layers [dict create \
    MIN_ROUTING_LAYER     [$block getMinRoutingLayer] \
    MAX_ROUTING_LAYER     [$block getMaxRoutingLayer] \
    MIN_CLK_ROUTING_LAYER [$block getMinLayerForClock] \
    MAX_CLK_ROUTING_LAYER [$block getMaxLayerForClock]]

foreach {name want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6 MIN_CLK_ROUTING_LAYER M5 MAX_CLK_ROUTING_LAYER M6} {
    set have [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    if {$have ne $want} { fault "$name is $have in the flow settings, not $want" }
    set level [dict get $database_layers $name]
    if {$level > 0 && $level != [[$tech findLayer $want] getRoutingLevel]} {
        fault "$name is routing level $level in the database, not $want"
    }
}

# ---- Utilization and threshold flavours ------------------------------------

# Cell and tap area over the core less the macro footprints, and the SLVT
# share of the standard cells (taps and fill left out)
set core [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area  0.0
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set slvt_share  [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
if {$utilization > 46.0} { fault [format "utilization %.1f%% of the core less macros, over 46%%" $utilization] }
if {$slvt_share > 28.0}  { fault [format "SLVT share %.1f%% of %d cells, over 28%%" $slvt_share $cells] }
puts [format "utilization %.1f%%, SLVT %.1f%% of %d cells" $utilization $slvt_share $cells]

# ---- Verdict ---------------------------------------------------------------

if {[llength $faults]} {
    utl::error FLW 920 "Floorplan check: [llength $faults] faults."
}
puts "Floorplan check: clean ([llength $banks] macros, [llength [$block getBTerms]] ports, $window_pins in the memory window)."
