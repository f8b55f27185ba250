# ----------------------------------------------------------------------------
# level_slacks.tcl
# Worst slacks and port slacks of one level
# ----------------------------------------------------------------------------

# One level, mode, corner and constraint file per session. The level is
# read as the sign-off command times it: its netlist and parasitics, with
# macros and partitions by their Liberty views.

set inputs [list $::env(LEVEL_SDC) $::env(LEVEL_NETLIST) $::env(LEVEL_SPEF) {*}$::env(LEVEL_LIBRARIES)]
set missing {}
foreach file $inputs {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  utl::error FLW 965 "Level session: missing [join $missing {, }]"
}

set_thread_count $::env(LEVEL_THREADS)

# ---- Netlist, parasitics and constraints -----------------------------------

foreach library $::env(LEVEL_LIBRARIES) { read_liberty $library }
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL_TOP)
read_spef $::env(LEVEL_SPEF)

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The constraints set the output loads after the parasitics were read
read_spef $::env(LEVEL_SPEF)

# ---- Figures ---------------------------------------------------------------

proc figure {value} {
  if {[string is double -strict $value]} { return [format %.3f $value] }
  return $value
}

proc reported {command pattern} {
  with_output_to_variable text { {*}$command }
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 966 "Level session: '$command' gave '[string trim $text]'"
  }
  return $value
}

set figures [open $::env(LEVEL_FIGURES).new w]
foreach {side check} {max setup min hold} {
  set worst [reported [list report_worst_slack -$side -digits 3] {worst slack \S+ (\S+)}]
  set total [reported [list report_tns -$side -digits 3] {tns \S+ (\S+)}]
  puts $figures "worst\t$check\t[figure $worst]"
  puts $figures "total\t$check\t[figure $total]"
}
foreach port [get_ports *] {
  puts $figures [join [list port [get_full_name $port] \
    [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]] \t]
}
close $figures
file rename -force $::env(LEVEL_FIGURES).new $::env(LEVEL_FIGURES)
