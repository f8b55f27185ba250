# ----------------------------------------------------------------------------
# rule_report.tcl
# Manufacturability rules on a routed database
# ----------------------------------------------------------------------------

# Counts the faults of the three rules and lists the first of each kind:
# signal and clock wire on reserved tracks, supply wiring over them,
# wide-input cells without a free site on each side, and clock trunks routed
# below their layers. Any fault, or a database with
# no detailed routing, ends the run with an error. With RULES_SUMMARY set,
# the counts and every fault are written to that file before the verdict.

foreach name {CHECK_DB RESERVED_LAYER RESERVED_PHASE CLOCK_PORTS CLOCK_LAYERS STUB_REACH} {
  if {![info exists ::env($name)]} {
    utl::error CHK 301 "$name is not set."
  }
}
if {![file exists $::env(CHECK_DB)]} {
  utl::error CHK 302 "Database $::env(CHECK_DB) does not exist."
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set shown 10
set failures {}

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc show {title items} {
  global shown
  foreach item [lrange $items 0 [expr {$shown - 1}]] {
    puts "  $title $item"
  }
  if {[llength $items] > $shown} {
    puts "  ... [expr {[llength $items] - $shown}] more"
  }
}

# ----------------------------------------------------------------------------
# Padding of wide-input cells
# ----------------------------------------------------------------------------

# Fill and decap cells (CORE SPACER) leave a site free; taps and every other
# cell take it. A cell at the end of its row has no site beyond it.
set row_spans {}
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
}
if {!$site_width} {
  utl::error CHK 303 "No rows in $::env(CHECK_DB)."
}

set wide_masters {}
set occupants {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set name [$master getName]
  if {![dict exists $wide_masters $name]} {
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    dict set wide_masters $name [expr {$inputs >= 4}]
  }
}

set wide 0
set crowded {}
set at_row_end 0
dict for {y cells} $occupants {
  set cells [lsort -integer -index 0 $cells]
  set spans [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}]
  set last [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $cells $index] left right inst
    if {![dict get $wide_masters [[$inst getMaster] getName]]} continue
    incr wide
    set low  {}
    set high {}
    foreach span $spans {
      lassign $span start end
      if {$left >= $start && $right <= $end} {
        set low $start
        set high $end
      }
    }
    if {$low eq ""} {
      lappend crowded "[$inst getName] at ([um $left], [um $y]) lies in no row"
      continue
    }
    if {$index > 0} {
      set low [expr {max($low, [lindex $cells $index-1 1])}]
    }
    if {$index < $last} {
      set high [expr {min($high, [lindex $cells $index+1 0])}]
    }
    set sides {}
    if {$left - $low < $site_width} { lappend sides west }
    if {$high - $right < $site_width} { lappend sides east }
    if {[llength $sides]} {
      lappend crowded "[$inst getName] ([[$inst getMaster] getName]) at ([um $left], [um $y]) um, no free site [join $sides { and }]"
    }
  }
}

puts "Padding: $wide cells with four or more signal inputs, [llength $crowded] without a free site each side"
show "cell" $crowded
if {[llength $crowded]} {
  lappend failures "[llength $crowded] wide-input cells lack padding"
}

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# The tree is walked from the clock ports through buffers, inverters and
# clock gates. A net that drives any of these is a trunk net; a net that
# drives only flops, latches and macros is a leaf net and may use any layer.
set trunk {}
set leaves 0
set queue {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error CHK 304 "Clock port $port is missing or unconnected."
  }
  lappend queue [$bterm getNet]
}
set visited {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
    set drives_tree 1
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$drives_tree} {
    dict set trunk $net 1
  } else {
    incr leaves
  }
}
puts "Clock trunks: [dict size $trunk] trunk nets and $leaves leaf nets from $::env(CLOCK_PORTS)"

# ----------------------------------------------------------------------------
# Wire segments
# ----------------------------------------------------------------------------

set reserved_layer [$tech findLayer $::env(RESERVED_LAYER)]
if {$reserved_layer eq "NULL"} {
  utl::error CHK 305 "Layer $::env(RESERVED_LAYER) is not in the technology."
}
set reserved_phase $::env(RESERVED_PHASE)
set horizontal [expr {[$reserved_layer getDirection] eq "HORIZONTAL"}]

# The full grid is rebuilt from the one in the database: its first line and
# its finest pitch. The rules leave exactly the reserved phase out of it.
set grid [$block findTrackGrid $reserved_layer]
if {$grid eq "NULL"} {
  utl::error CHK 306 "No $::env(RESERVED_LAYER) track grid in $::env(CHECK_DB)."
}
set lines [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
set origin [lindex $lines 0]
set pitch 0
for {set index 1} {$index < [llength $lines]} {incr index} {
  set step [expr {[lindex $lines $index] - [lindex $lines $index-1]}]
  if {!$pitch || $step < $pitch} { set pitch $step }
}
set phases {}
foreach line $lines {
  dict incr phases [expr {(($line - $origin) / $pitch) % 5}]
}
puts [format "Reserved tracks: %s every %s um from %s um, phase %d of 5; grid phases present: %s" \
  $::env(RESERVED_LAYER) [um $pitch] [um $origin] $reserved_phase [lsort -integer [dict keys $phases]]]
set grid_faults {}
if {[dict exists $phases $reserved_phase] || [dict size $phases] != 4} {
  lappend failures "the $::env(RESERVED_LAYER) track grid does not leave out phase $reserved_phase alone"
  lappend grid_faults "track grid of $::env(RESERVED_LAYER) holds phases [lsort -integer [dict keys $phases]] of 5"
}

set clock_layers $::env(CLOCK_LAYERS)
set reach [expr {round($::env(STUB_REACH) * $dbu)}]

# Reach of a segment from the nearest pin shape of its net: the distance of
# its farther end from that pin
proc pin_reach {net x0 y0 x1 y1} {
  set best ""
  foreach box [concat [lmap iterm [$net getITerms] { $iterm getBBox }] \
                      [lmap bterm [$net getBTerms] { $bterm getBBox }]] {
    set far 0
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
      set far [expr {max($far, $dx + $dy)}]
    }
    if {$best eq "" || $far < $best} { set best $far }
  }
  return $best
}

set opcodes {}
foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$code] $code
}

set routed 0
set reserved_checked 0
set reserved_hits {}
set low_segments {}
set trunk_segments 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set is_trunk [dict exists $trunk $net]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while 1 {
    set code [$decoder next]
    set op [expr {[dict exists $opcodes $code] ? [dict get $opcodes $code] : "OTHER"}]
    if {$op eq "END_DECODE"} break
    switch $op {
      PATH - JUNCTION - SHORT - VWIRE {
        set previous {}
      }
      VIA - TECH_VIA {
        if {[llength $previous]} {
          lset previous 0 [$decoder getLayer]
        }
      }
      POINT - POINT_EXT {
        lassign [$decoder getPoint] x y
        set layer [$decoder getLayer]
        if {[llength $previous] && [lindex $previous 0] eq $layer} {
          lassign $previous - x0 y0
          if {$x0 != $x || $y0 != $y} {
            if {$layer eq $reserved_layer} {
              set along [expr {$horizontal ? $y0 == $y : $x0 == $x}]
              set at [expr {$horizontal ? $y : $x}]
              incr reserved_checked $along
              if {$along && ($at - $origin) % $pitch == 0 && (($at - $origin) / $pitch) % 5 == $reserved_phase} {
                lappend reserved_hits "[$net getName] [$layer getName] ([um $x0], [um $y0])-([um $x], [um $y]) um"
              }
            }
            if {$is_trunk} {
              incr trunk_segments
              if {[$layer getName] ni $clock_layers} {
                set far [pin_reach $net $x0 $y0 $x $y]
                if {$far > $reach} {
                  lappend low_segments "[$net getName] [$layer getName] ([um $x0], [um $y0])-([um $x], [um $y]) um, [um $far] um from a pin"
                }
              }
            }
          }
        }
        set previous [list $layer $x $y]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
}

if {!$routed} {
  utl::error CHK 307 "No detailed routing in $::env(CHECK_DB), so reserved tracks and clock layers cannot be checked[expr {[llength $failures] ? " ([join $failures {; }])" : ""}]."
}

puts "Reserved tracks: $routed routed nets, [llength $reserved_hits] segments on reserved $::env(RESERVED_LAYER) tracks"
show "segment" $reserved_hits
if {[llength $reserved_hits]} {
  lappend failures "[llength $reserved_hits] wire segments on reserved tracks"
}

# ---- Supply wiring on reserved tracks ---------------------------------------

# Supply wiring is block wiring too. Every special wire box on the reserved
# layer counts: straps, and the metal of each via whose bottom or top layer
# is the reserved layer, taken as the via's shape on that layer. A box is a
# fault where its extent across the tracks overlaps the footprint of a
# reserved track, the track's centre line plus and minus half the layer's
# minimum width. Only reserved tracks whose centre lies in the die count.
# Coordinates are doubled so that half the width stays an integer.
set min_width [$reserved_layer getMinWidth]
if {$min_width <= 0} {
  utl::error CHK 309 "Layer $::env(RESERVED_LAYER) has no minimum width."
}
set die [$block getDieArea]
set reserved_base [expr {$origin + $reserved_phase * $pitch}]
set reserved_step [expr {5 * $pitch}]
set die_low  [expr {$horizontal ? [$die yMin] : [$die xMin]}]
set die_high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
set first_track [expr {-(($reserved_base - $die_low) / $reserved_step)}]
set last_track  [expr {($die_high - $reserved_base) / $reserved_step}]
set reserved_count [expr {$last_track - $first_track + 1}]
if {$reserved_count <= 0} {
  utl::error CHK 310 "No reserved $::env(RESERVED_LAYER) track crosses the die of $::env(CHECK_DB)."
}
set axis [expr {$horizontal ? "y" : "x"}]

# Boxes of a via on the reserved layer, relative to its origin
set via_boxes {}
proc reserved_via_boxes {via} {
  global via_boxes reserved_layer
  if {![dict exists $via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $reserved_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} {
      utl::error CHK 311 "Via [$via getName] reaches [$reserved_layer getName] but has no shape on it."
    }
    dict set via_boxes $via $boxes
  }
  dict get $via_boxes $via
}

# Faults on wires are listed before those on via metal, which mostly lies on
# the same wires.
set supply_shapes 0
set wire_hits {}
set via_hits {}
set covered {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        if {$via eq "NULL"} {
          utl::error CHK 312 "A via of net [$net getName] at ([um [$sbox xMin]], [um [$sbox yMin]]) um has no definition."
        }
        if {[$via getBottomLayer] ne $reserved_layer && [$via getTopLayer] ne $reserved_layer} continue
        lassign [$sbox getViaXY] via_x via_y
        set kind "via [$via getName]"
        set hits via_hits
        set boxes [lmap box [reserved_via_boxes $via] {
          lassign $box x0 y0 x1 y1
          list [expr {$via_x + $x0}] [expr {$via_y + $y0}] [expr {$via_x + $x1}] [expr {$via_y + $y1}]
        }]
      } else {
        if {[$sbox getTechLayer] ne $reserved_layer} continue
        set kind [string tolower [$sbox getWireShapeType]]
        set hits wire_hits
        set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach box $boxes {
        incr supply_shapes
        lassign $box x0 y0 x1 y1
        set low  [expr {$horizontal ? $y0 : $x0}]
        set high [expr {$horizontal ? $y1 : $x1}]
        # Tracks m with 2 low < 2 centre + width and 2 high > 2 centre - width
        set from [expr {(2 * ($low - $reserved_base) - $min_width) / (2 * $reserved_step) + 1}]
        set to   [expr {-((2 * ($reserved_base - $high) - $min_width) / (2 * $reserved_step)) - 1}]
        set from [expr {max($from, $first_track)}]
        set to   [expr {min($to, $last_track)}]
        if {$from > $to} continue
        for {set track $from} {$track <= $to} {incr track} {
          dict set covered $track 1
        }
        set tracks [expr {$to - $from + 1}]
        lappend $hits [format "%s %s (%s, %s)-(%s, %s) um, %s, over %d reserved track%s at %s = %s%s um" \
          [$net getName] [$reserved_layer getName] [um $x0] [um $y0] [um $x1] [um $y1] $kind \
          $tracks [expr {$tracks == 1 ? "" : "s"}] $axis [um [expr {$reserved_base + $from * $reserved_step}]] \
          [expr {$tracks == 1 ? "" : " to [um [expr {$reserved_base + $to * $reserved_step}]]"}]]
      }
    }
  }
}

set supply_hits [concat $wire_hits $via_hits]
puts [format "Reserved tracks: %d supply shapes on %s, %d over reserved tracks, covering %d of the %d reserved tracks across the die" \
  $supply_shapes $::env(RESERVED_LAYER) [llength $supply_hits] [dict size $covered] $reserved_count]
show "supply" $supply_hits
if {[llength $supply_hits]} {
  lappend failures "[llength $supply_hits] supply shapes over [dict size $covered] of $reserved_count reserved tracks"
}

puts [format "Clock trunks: %d segments, %d below %s and more than %s um from a pin" \
  $trunk_segments [llength $low_segments] [join $clock_layers -] $::env(STUB_REACH)]
show "segment" $low_segments
set trunk_faults $low_segments
if {![dict size $trunk]} {
  lappend failures "no clock trunk found from $::env(CLOCK_PORTS)"
  lappend trunk_faults "no clock trunk net from $::env(CLOCK_PORTS)"
}
if {[llength $low_segments]} {
  lappend failures "[llength $low_segments] clock trunk segments below [join $clock_layers -]"
}

# ---- Summary ---------------------------------------------------------------

# One line a rule in the specification's order (number, name, count checked,
# count in violation, what was checked), then rule 3's supply wiring on a line
# of its own (number, name, shapes checked, shapes in violation, reserved
# tracks covered, reserved tracks across the die, what was checked), one line
# a fault ("fault" for the rules, "supply-fault" for supply wiring), and a
# closing line, so that a cut-off file can be told from a clean one
if {[info exists ::env(RULES_SUMMARY)]} {
  set rules [list \
    [list 1 clock $trunk_segments $trunk_faults \
      "Clock trunk segments ([dict size $trunk] nets from [join $::env(CLOCK_PORTS) { and }]) on [join $clock_layers { or }], or within $::env(STUB_REACH) um of a pin"] \
    [list 2 padding $wide $crowded \
      "Cells with four or more signal inputs, one free site on each side"] \
    [list 3 tracks $reserved_checked [concat $grid_faults $reserved_hits] \
      "Signal and clock wire segments along $::env(RESERVED_LAYER), off the tracks of phase $reserved_phase of 5, which the track grid leaves out"]]
  set summary [open $::env(RULES_SUMMARY) w]
  puts $summary "rules 1"
  puts $summary "design [$block getName]"
  puts $summary "database [file normalize $::env(CHECK_DB)]"
  foreach rule $rules {
    lassign $rule number name checked faults what
    puts $summary "rule $number $name $checked [llength $faults] $what"
  }
  puts $summary [format "supply 3 tracks %d %d %d %d %s" $supply_shapes [llength $supply_hits] \
    [dict size $covered] $reserved_count \
    "Supply wire shapes on $::env(RESERVED_LAYER) (straps and via metal) over the footprint of a reserved track of phase $reserved_phase of 5, its centre line plus and minus [um [expr {$min_width / 2.0}]] um"]
  foreach rule $rules {
    lassign $rule number name - faults
    foreach fault $faults {
      puts $summary "fault $number $fault"
    }
  }
  foreach fault $supply_hits {
    puts $summary "supply-fault 3 $fault"
  }
  puts $summary "end"
  close $summary
}

# ---- Verdict ---------------------------------------------------------------

if {[llength $failures]} {
  utl::error CHK 308 "Rule report: [join $failures {; }]."
}
puts "Rule report: clean."
