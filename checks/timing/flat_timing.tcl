# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its four partitions
# ----------------------------------------------------------------------------

# One corner and one mode per session. Ends with an error on a missing
# input, on a loaded net without parasitics, or on any negative slack.

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)

source [file join [file dirname [info script]] load_flat.tcl]

file mkdir $reports
set prefix [file join $reports ${corner}_${mode}]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $ends]} { return {} }
  set slacks [lmap end $ends { get_property $end slack }]
  tcl::mathfunc::min {*}$slacks
}

proc figure {value} {
  expr {$value eq {} ? "   none" : [format %7.1f $value]}
}

set setup_wns [worst max]
set hold_wns  [worst min]
with_output_to_variable text { report_tns -max -digits 1 }
regexp {([-0-9.]+)\s*$} [string trim $text] -> setup_tns
with_output_to_variable text { report_tns -min -digits 1 }
regexp {([-0-9.]+)\s*$} [string trim $text] -> hold_tns

puts [format "flat %s %-5s setup WNS %s TNS %9.1f   hold WNS %s TNS %9.1f ps" \
  $corner $mode [figure $setup_wns] $setup_tns [figure $hold_wns] $hold_tns]

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------

set boundary [get_pins -filter "name != clk" [lmap part $parts { string cat $part /* }]]
set crossing_setup [worst max -through $boundary]
set crossing_hold  [worst min -through $boundary]
puts [format "flat %s %-5s across boundaries: setup %s  hold %s ps" \
  $corner $mode [figure $crossing_setup] [figure $crossing_hold]]

report_checks -path_delay max -through $boundary -group_path_count 20 -format end > $prefix.boundary.rpt
report_checks -path_delay min -through $boundary -group_path_count 20 -format end >> $prefix.boundary.rpt
report_checks -path_delay max -through $boundary -fields {cap slew fanout} >> $prefix.boundary.rpt
report_checks -path_delay min -through $boundary -fields {cap slew fanout} >> $prefix.boundary.rpt

# Hold inside each copy, to compare with the partition's own sign-off
set registers [all_registers -cells]
foreach part $parts {
  set own [lmap cell $registers { expr {[string match $part/* [get_full_name $cell]] ? $cell : [continue]} }]
  puts [format "flat %s %-5s inside %s: hold %s ps" \
    $corner $mode $part [figure [worst min -from $own -to $own]]]
}

# ----------------------------------------------------------------------------
# Paths between clk and aclk
# ----------------------------------------------------------------------------

set crossings [dict create]
foreach {launch capture} {aclk clk clk aclk} {
  set ends [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
              -group_path_count 100000 -endpoint_path_count 1]
  set slacks [lmap end $ends { get_property $end slack }]
  set least [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : {}}]
  dict set crossings "$launch to $capture" $least
  puts [format "flat %s %-5s hold %4s to %-4s %5d endpoints, worst %s ps" \
    $corner $mode $launch $capture [llength $ends] [figure $least]]
  report_checks -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count 100000 -endpoint_path_count 1 -format end > $prefix.hold_${launch}_to_${capture}.rpt

  # Setup of the same paths, which a skew between the clocks takes from in
  # the other direction. The overall setup WNS above already judges it.
  set setup_ends [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
                    -group_path_count 100000 -endpoint_path_count 1]
  set setup_slacks [lmap end $setup_ends { get_property $end slack }]
  set setup_least [expr {[llength $setup_slacks] ? [tcl::mathfunc::min {*}$setup_slacks] : {}}]
  puts [format "flat %s %-5s setup %4s to %-4s %5d endpoints, worst %s ps" \
    $corner $mode $launch $capture [llength $setup_ends] [figure $setup_least]]
}

report_checks -path_delay max -group_path_count 20 -format end > $prefix.worst.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $prefix.worst.rpt
report_checks -path_delay max -fields {cap slew fanout} >> $prefix.worst.rpt
report_checks -path_delay min -fields {cap slew fanout} >> $prefix.worst.rpt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
if {[llength $bare]} {
  lappend faults "[llength $bare] loaded nets without parasitics (first [lindex $bare 0])"
}
foreach {name value} [list setup $setup_wns hold $hold_wns] {
  if {$value eq {}} {
    lappend faults "no $name path"
  } elseif {$value < 0} {
    lappend faults [format "%s WNS %.1f ps" $name $value]
  }
}
dict for {name value} $crossings {
  if {$value eq {}} {
    lappend faults "no $name path"
  } elseif {$value < 0} {
    lappend faults [format "%s hold %.1f ps" $name $value]
  }
}
if {[llength $faults]} {
  utl::error FLW 961 "Flat timing $corner $mode failed: [join $faults {; }]"
}
puts "flat $corner $mode: clean"
