# ----------------------------------------------------------------------------
# route.tcl
# Rules, port budgets and tool settings before global route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] rails.tcl]
source [file join [file dirname [info script]] macro_straps.tcl]
source [file join [file dirname [info script]] mesh.tcl]
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] budgets.tcl]

# ----------------------------------------------------------------------------
# Clock trunk nets
# ----------------------------------------------------------------------------

# Every net of the two trees that drives a buffer, an inverter or a clock
# gate is a trunk net and is held to M6 and M7 by the tool hook below. The
# layer range of set_routing_layers reaches only nets that the router counts
# as clock nets without register loads, which left 87 trunk segments on M3
# to M5 in top-route-6.
set clock_trunk_nets {}
set queue {}
foreach port {clk aclk} {
  lappend queue [[$block findBTerm $port] getNet]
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
    lappend clock_trunk_nets [$net getName]
  }
}
set ::clock_trunk_nets $clock_trunk_nets
utl::info FLW 950 "Clock trunk nets held to M6 and M7: [llength $clock_trunk_nets]."

# Buffer removal in the repair after global route, as after the tree
set ::env(SKIP_BUFFER_REMOVAL) 0

# Settings of the layout tool itself live with the tool files
source $::env(ROUTE_HOOK)
