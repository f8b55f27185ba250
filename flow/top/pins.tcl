# ----------------------------------------------------------------------------
# pins.tcl
# Top pin placement on the die edges
# ----------------------------------------------------------------------------

# Sourced by floorplan.tcl, whose die plan it reads
global block dbu

proc on_track {value pitch} {
  expr {$pitch / 2 + $pitch * round(($value - $pitch / 2) / $pitch)}
}

proc bit_order {names} {
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}
  }}} $names
}

proc port_names {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  bit_order $names
}

# ----------------------------------------------------------------------------
# Quadrant ports
# ----------------------------------------------------------------------------

# Each quadrant port lies on the die edge straight out from its partition
# pin, on the same layer, so the wire is a single straight run.
set placed 0
foreach quadrant {0 1 2 3} {
  set inst [$block findInst u_part$quadrant]
  set edge_y [expr {$quadrant < 2 ? 0.0 : $die_height}]
  foreach name [port_names [list "q${quadrant}_*"]] {
    set pin_name [regsub "^q$quadrant" $name q]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "u_part$quadrant has no pin $pin_name for port $name"
    }
    set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x $edge_y] -force_to_die_boundary
    incr placed
  }
}

# ----------------------------------------------------------------------------
# Edge groups
# ----------------------------------------------------------------------------

# West: the load/store data pins straddle the horizontal channel, the rest
# of load/store below them and control, resets and scan above, two tracks
# apart and clear of the translation macro. East: the L1 links on every M4
# and M6 track just below the staging macros, which keeps them beside the
# east fence. The scan chains of partitions 1 and 3, whose pins face the
# east column, enter from the east as well, and so does the end of the top's
# clk chain.
set pitch_m4 0.048
set pitch_m6 0.064
set spacing [expr {2 * $pitch_m4}]

set east_chains {}
foreach chain {4 5 6 7 12 13 14 15} {
  lappend east_chains "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
}
# The top's clk chain ends in the east column
lappend east_chains "scan_out\\\[16\\\]"
set scan_names [port_names {scan_in* scan_out*}]
set east_scan  [port_names $east_chains]
set west_scan  [lmap name $scan_names { if {$name in $east_scan} continue; set name }]

set write_data [port_names {ls_req_wdata*}]
set read_data  [port_names {ls_rsp_rdata*}]
set west_below [lmap name [concat [port_names {ls_req_*}] [port_names {ls_rsp_*}]] {
  if {$name in $write_data || $name in $read_data} continue
  set name
}]
set west_above [concat [port_names {axi_*}] [port_names {rst_n aresetn scan_en}] $west_scan]
set east_names [concat [port_names {l1_spill_*}] [port_names {l1_fill_*}] $east_scan]

set blocked_west {}
set lowest_staging $die_height
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram7_64x28 {
      lappend blocked_west [expr {[$box yMin] / double($dbu) - 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]
    }
    fakeram7_64x256 {
      set lowest_staging [expr {min($lowest_staging, [$box yMin] / double($dbu))}]
    }
  }
}

proc edge_slots {count first step blocked} {
  set slots {}
  set y $first
  while {[llength $slots] < $count} {
    set free 1
    foreach {low high} $blocked {
      if {$y >= $low && $y <= $high} { set free 0 }
    }
    if {$free} { lappend slots $y }
    set y [expr {$y + $step}]
  }
  return $slots
}

# The grid's M6 straps (pdn.tcl) are pairs 0.672 um wide every 5.4 um from
# y = 0.513 um, and M6 pins keep one track clear of them
proc clear_of_m6_straps {y} {
  set phase [expr {fmod($y - 0.513 + 54.0, 5.4)}]
  expr {$phase > 0.672 + 0.080 && $phase < 5.4 - 0.080}
}

# Bit k of a beat meets bit k of both west partitions' memory ports, which
# lie mirrored about the channel, so its pin alternates below and above the
# channel in bit order. Write data is on M4 and read data on M6.
set data_low  $channel_mid
set data_high $channel_mid
foreach {names layer pitch} [list $write_data M4 $pitch_m4 $read_data M6 $pitch_m6] {
  set step [expr {2 * $pitch}]
  set below [expr {$channel_mid - $step / 2}]
  set above [expr {$channel_mid + $step / 2}]
  set index 0
  foreach name $names {
    while 1 {
      set y [on_track [expr {$index % 2 ? $above : $below}] $pitch]
      if {$index % 2} {
        set above [expr {$above + $step}]
      } else {
        set below [expr {$below - $step}]
      }
      if {$layer ne "M6" || [clear_of_m6_straps $y]} break
    }
    foreach {low high} $blocked_west {
      if {$y >= $low && $y <= $high} { error "data pin $name at $y um meets the translation macro" }
    }
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    set data_low  [expr {min($data_low, $y)}]
    set data_high [expr {max($data_high, $y)}]
    incr placed
    incr index
  }
}

set first [on_track [expr {$data_low - $spacing}] $pitch_m4]
foreach name $west_below y [edge_slots [llength $west_below] $first -$spacing $blocked_west] {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  incr placed
}
set first [on_track [expr {$data_high + $spacing}] $pitch_m4]
foreach name $west_above y [edge_slots [llength $west_above] $first $spacing $blocked_west] {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  incr placed
}

# Slots on both layers, from the macros downwards
set east_top [expr {$lowest_staging - 2.0}]
set east_slots {}
foreach {layer pitch} [list M4 $pitch_m4 M6 $pitch_m6] {
  set y [on_track $east_top $pitch]
  while {$y > $east_top} { set y [expr {$y - $pitch}] }
  for {set index 0} {$index < [llength $east_names]} {incr index} {
    set slot [expr {$y - $index * $pitch}]
    if {$layer eq "M6" && ![clear_of_m6_straps $slot]} continue
    lappend east_slots [list $slot $layer]
  }
}
set east_slots [lrange [lsort -real -decreasing -index 0 $east_slots] 0 [llength $east_names]-1]
foreach name $east_names slot $east_slots {
  lassign $slot y layer
  place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr placed
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks enter from the south in the vertical channel
set pitch_m5 0.048
set channel_x [expr {$west_x + $part_width + $channel / 2}]
place_pin -pin_name clk  -layer M5 -location [list [on_track [expr {$channel_x - 1.92}] $pitch_m5] 0] -force_to_die_boundary
place_pin -pin_name aclk -layer M5 -location [list [on_track [expr {$channel_x + 1.92}] $pitch_m5] 0] -force_to_die_boundary
incr placed 2

set total [llength [$block getBTerms]]
if {$placed != $total} {
  error "placed $placed of $total ports"
}
utl::info FLW 911 "Top pins: $placed placed."
