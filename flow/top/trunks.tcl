# ----------------------------------------------------------------------------
# trunks.tcl
# Clock trunk nets and their detours below the clock layers
# ----------------------------------------------------------------------------

# Every net of the two trees that drives a buffer, an inverter or a clock
# gate is a trunk net; a net that drives only flops, macros and partitions
# is a leaf net
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set queue {}
  foreach port {clk aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend queue [$bterm getNet]
    }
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
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# Segments of the trunk nets that lie below the clock layers and farther
# than reach um from every pin of their net, as {net layer x0 y0 x1 y1} in
# database units
proc trunk_detours {names layers reach} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set opcodes {}
  foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA END_DECODE} {
    dict set opcodes [set odb::dbWireDecoder_$code] $code
  }
  set detours {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set pins [concat [lmap iterm [$net getITerms] { $iterm getBBox }] \
                     [lmap bterm [$net getBTerms] { $bterm getBBox }]]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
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
          if {[llength $previous] && [lindex $previous 0] eq $layer && [$layer getName] ni $layers} {
            lassign $previous - x0 y0
            set best ""
            foreach box $pins {
              set far 0
              foreach {px py} [list $x0 $y0 $x $y] {
                set far [expr {max($far, max(0, [$box xMin] - $px, $px - [$box xMax])
                                       + max(0, [$box yMin] - $py, $py - [$box yMax]))}]
              }
              if {$best eq "" || $far < $best} { set best $far }
            }
            if {$best ne "" && $best > $reach} {
              lappend detours [list $name [$layer getName] $x0 $y0 $x $y]
            }
          }
          set previous [list $layer $x $y]
        }
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  return $detours
}

# True when a wire segment or via of the net lies in one of the boxes,
# given as {x0 y0 x1 y1} in database units
proc wire_meets {net boxes} {
  set opcodes {}
  foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT END_DECODE} {
    dict set opcodes [set odb::dbWireDecoder_$code] $code
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set meets 0
  set previous {}
  while {!$meets} {
    set code [$decoder next]
    set op [expr {[dict exists $opcodes $code] ? [dict get $opcodes $code] : "OTHER"}]
    if {$op eq "END_DECODE"} break
    if {$op in {PATH JUNCTION SHORT VWIRE}} {
      set previous {}
      continue
    }
    if {$op ni {POINT POINT_EXT}} continue
    lassign [$decoder getPoint] x y
    if {![llength $previous]} {
      set previous [list $x $y]
    }
    lassign $previous x0 y0
    foreach box $boxes {
      lassign $box xa ya xb yb
      if {max($x0, $x) >= $xa && min($x0, $x) <= $xb && max($y0, $y) >= $ya && min($y0, $y) <= $yb} {
        set meets 1
        break
      }
    }
    set previous [list $x $y]
  }
  odb::delete_dbWireDecoder $decoder
  return $meets
}

# Where a signal wire already holds the clock layer's track above a buffer
# pin, the detailed router can step a trunk over to the next track through
# M5 and M4, 1.3 to 1.6 um from the pin (two trunk nets in the west strip
# of top-route-10). Such a trunk is routed again ahead of the signal nets
# whose wires pass within a window of the detour, so that it takes the
# clock layer's track first and the signal wires go round it. A round that
# leaves a detour elsewhere is followed by one with twice the window.
proc reroute_trunk_detours {layers reach window rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunks [clock_trunk_nets]
  set detours [trunk_detours $trunks $layers $reach]
  utl::info FLW 961 "Trunk segments below [join $layers -] and over $reach um from a pin: [llength $detours]."

  for {set round 1} {$round <= $rounds && [llength $detours]} {incr round} {
    set margin [expr {round($window * $dbu)}]
    set boxes {}
    set names {}
    foreach detour $detours {
      lassign $detour name layer x0 y0 x1 y1
      lappend boxes [list [expr {min($x0, $x1) - $margin}] [expr {min($y0, $y1) - $margin}] \
                          [expr {max($x0, $x1) + $margin}] [expr {max($y0, $y1) + $margin}]]
      dict set names $name 1
      utl::info FLW 962 [format "Detour of %s on %s at (%.3f, %.3f)-(%.3f, %.3f) um." \
        $name $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    set trunk_names [dict keys $names]

    # Signal nets with wiring in a window
    set neighbours {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[$net getName] in $trunks} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set bbox [$wire getBBox]
      set near {}
      foreach box $boxes {
        lassign $box xa ya xb yb
        if {[$bbox xMax] >= $xa && [$bbox xMin] <= $xb && [$bbox yMax] >= $ya && [$bbox yMin] <= $yb} {
          lappend near $box
        }
      }
      if {[llength $near] && [wire_meets $net $near]} {
        lappend neighbours $net
      }
    }
    utl::info FLW 963 "Round $round, window $window um: [llength $trunk_names] trunk nets routed again first, then [llength $neighbours] signal nets."

    global_route -start_incremental
    foreach name $trunk_names {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    foreach net $neighbours {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    source $::env(TRUNK_ROUTE_HOOK)

    set detours [trunk_detours $trunks $layers $reach]
    utl::info FLW 964 "Trunk segments below [join $layers -] after round $round: [llength $detours]."
    set window [expr {2 * $window}]
  }
  return [llength $detours]
}
