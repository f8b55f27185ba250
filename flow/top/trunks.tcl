# ----------------------------------------------------------------------------
# trunks.tcl
# Clock trunk nets of the top
# ----------------------------------------------------------------------------

# Every net of the two trees that drives a buffer, an inverter or a clock
# gate is a trunk net; a net that drives only flops, macros and partitions
# is a leaf net
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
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
      lappend trunks [$net getName]
    }
  }
  return $trunks
}
