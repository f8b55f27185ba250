# ----------------------------------------------------------------------------
# stitch.tcl
# Top scan chains by clock, stitched by location
# ----------------------------------------------------------------------------

# The top's own flops form two chains: chain 16 holds every clk flop and
# chain 17 every aclk flop, so that no chain shifts across clocks. Each chain
# is ordered along the die after the first global placement: the west strip
# by a serpentine, the channel hops from west to east, then the east column
# from north to south, which ends the clk chain near its port.

# The flow sources this file inside a procedure
global block dbu band west_edge column_edge

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {int(10.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------

# The clock port that a pin's net comes from, through buffers, inverters and
# clock gates; empty where the trace ends elsewhere
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set chains [dict create clk {} aclk {}]
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains $clock]} {
    lappend unknown [$inst getName]
    continue
  }
  dict lappend chains $clock $inst
}
if {[llength $unknown]} {
  utl::error FLW 950 "[llength $unknown] scan flops on no top clock, such as [lrange $unknown 0 4]."
}

# ----------------------------------------------------------------------------
# Order along the die
# ----------------------------------------------------------------------------

# The west strip ends at partition 0 and the east column starts at partition 1
set west_edge   [[[$block findInst u_part0] getBBox] xMin]
set column_edge [[[$block findInst u_part1] getBBox] xMax]

# Rows of 10 um, alternately east and west, northwards or southwards
proc serpentine {flops order} {
  global band
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -$order -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc along_die {flops} {
  global west_edge column_edge
  set west {}
  set middle {}
  set east {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $west_edge} {
      lappend west $inst
    } elseif {$x > $column_edge} {
      lappend east $inst
    } else {
      lappend middle [list $x $inst]
    }
  }
  concat [serpentine $west increasing] \
         [lmap item [lsort -integer -index 0 $middle] { lindex $item 1 }] \
         [serpentine $east decreasing]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

foreach {chain clock} {16 clk 17 aclk} {
  set flops [along_die [dict get $chains $clock]]
  if {![llength $flops]} {
    utl::error FLW 951 "No $clock scan flops for chain $chain."
  }

  # A reset pipeline stage never ends a chain
  while {[string match u_reset* [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }

  set net [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # The last flop takes the place of the port's tie-off, at the input of
  # the port buffer where placement put one
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink [$port getNet]
  set buffer ""
  if {$sink ne "NULL"} {
    foreach pin [$sink getITerms] {
      if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set buffer [$pin getInst]
      }
    }
  }
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $sink
    if {$tie_net ne "NULL"} { $port disconnect }
    $port connect $net
  }
  if {$tie_net ne "NULL"} {
    foreach pin [$tie_net getITerms] {
      set driver [$pin getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
      odb::dbNet_destroy $tie_net
    }
  }

  utl::info FLW 952 "Scan chain $chain ($clock): [llength $flops] flops."
}

source [file join [file dirname [info script]] report.tcl]
