# ----------------------------------------------------------------------------
# hierarchy_clock.tcl
# Clock insertion and skew through the hierarchy
# ----------------------------------------------------------------------------

# Arrivals are taken midway between early and late at the rising edge, as
# the sign-off port budgets count them. Macro clock pins hang on the
# register tree, so they count as registers here.

source [file join [file dirname [info script]] load_flat.tcl]

set insertion_limit 600.0
set skew_limit      100.0
set budgets [dict create partition 40.0 top 30.0 levels 30.0 trunk 250.0 tree 350.0]

proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc stats {times} {
  set sorted [lsort -real $times]
  list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

set pins [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend pins {*}[get_pins -of_objects $macro -filter "is_register_clock || name == clk"]
}

set arrivals [dict create]
set unclocked {}
set listing [open $::env(CLOCK_LISTING) w]
foreach pin [lsort -unique $pins] {
  set name   [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  set level top
  regexp {^(u_part[0-3])/} $name -> level
  set time [midway $pin]
  dict lappend arrivals [list $level $clocks] $time
  puts $listing [format "%8.1f %-4s %s" $time $clocks $name]
}
close $listing

# ----------------------------------------------------------------------------
# Insertion by level and clock
# ----------------------------------------------------------------------------

puts "clock insertion at $::env(FLAT_CORNER), ps"
puts [format "%-8s %-5s %6s %8s %8s %8s" level clock pins min max mean]
set levels {}
foreach level [list top {*}$parts] {
  set times {}
  foreach clock {clk aclk} {
    if {![dict exists $arrivals [list $level $clock]]} continue
    set some [dict get $arrivals [list $level $clock]]
    lassign [stats $some] least most mean
    puts [format "%-8s %-5s %6d %8.1f %8.1f %8.1f" $level $clock [llength $some] $least $most $mean]
    lappend times {*}$some
  }
  if {[llength $times]} { dict set levels $level [stats $times] }
}

# ----------------------------------------------------------------------------
# Skew and its split
# ----------------------------------------------------------------------------

set every [concat {*}[dict values $arrivals]]
lassign [stats $every] earliest latest
set skew [expr {$latest - $earliest}]

proc budget_line {label value budget} {
  puts [format "  %-28s %6.1f ps  budget %4.0f ps%s" $label $value $budget \
    [expr {$value > $budget ? "  OVER" : ""}]]
}

puts [format "skew over %d pins, clk and aclk: %.1f ps (%.1f to %.1f)" \
  [llength $every] $skew $earliest $latest]
puts "split"
dict for {level figures} $levels {
  lassign $figures least most
  if {$level eq "top"} {
    budget_line "among the top's registers" [expr {$most - $least}] [dict get $budgets top]
  } else {
    budget_line "within $level" [expr {$most - $least}] [dict get $budgets partition]
  }
}
foreach part $parts {
  set entry [get_pins -of_objects [get_nets $part/clk] -filter "direction == input"]
  set trunk [lindex [stats [lmap pin $entry { midway $pin }]] 2]
  budget_line "top trunk to $part/clk" $trunk [dict get $budgets trunk]
  budget_line "tree of $part" [expr {[lindex [dict get $levels $part] 1] - $trunk}] [dict get $budgets tree]
}
set means [lmap figures [dict values $levels] { lindex $figures 2 }]
lassign [stats $means] least most
budget_line "between level means" [expr {$most - $least}] [dict get $budgets levels]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
if {[llength $bare]} {
  lappend faults "[llength $bare] loaded nets without parasitics (first [lindex $bare 0])"
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] clock pins without exactly one clock (first [lindex $unclocked 0])"
}
if {[dict size $levels] != 5} {
  lappend faults "registers found in [dict keys $levels] only"
}
if {$latest > $insertion_limit} {
  lappend faults [format "insertion %.1f ps over %.0f ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend faults [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {[llength $faults]} {
  utl::error FLW 962 "Clock through the hierarchy failed: [join $faults {; }]"
}
puts "Clock through the hierarchy: clean."
