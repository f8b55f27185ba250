# ----------------------------------------------------------------------------
# check_clock.tcl
# Register clock-pin slew at the typical corner
# ----------------------------------------------------------------------------

# Reads the routed database named by CLOCK_DB with its extracted parasitics
# (CLOCK_SPEF) and the TT libraries, and ends with an error when any register
# clock pin switches slower than 60 ps, the kit's sign-off limit.

foreach library $::env(CLOCK_LIBRARIES) { read_liberty $library }
read_db $::env(CLOCK_DB)
source $::env(RC_RULES)

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# ---- Clock pins ------------------------------------------------------------

set limit  60.0
set margin 50.0
set slews {}
foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {![llength $slews]} { utl::error FLW 940 "No register clock pins found." }
set slews [lsort -real -decreasing -index 0 $slews]

set over_limit  0
set over_margin 0
foreach entry $slews {
    if {[lindex $entry 0] > $limit}  { incr over_limit }
    if {[lindex $entry 0] > $margin} { incr over_margin }
}
foreach entry [lrange $slews 0 4] {
    puts [format "%7.2f ps  %s" {*}$entry]
}
puts [format "clock-pin slew, TT: worst %.2f ps over %d pins; %d over %.0f ps, %d over %.0f ps" \
    [lindex $slews 0 0] [llength $slews] $over_margin $margin $over_limit $limit]

# ---- Verdict ---------------------------------------------------------------

if {$over_limit} {
    utl::error FLW 941 [format "Clock-pin slew at TT: %d pins over %.0f ps." $over_limit $limit]
}
puts "Clock check: clean."
