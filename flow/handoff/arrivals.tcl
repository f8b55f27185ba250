# ----------------------------------------------------------------------------
# arrivals.tcl
# Reference registers of the port budgets on a final layout
# ----------------------------------------------------------------------------

# One level, mode and corner per session. The constraints are read as the
# sign-off command reads them, after the parasitics, and each clock's
# reference register and mean arrival are listed for the packed SDC.

set_thread_count $::env(ARRIVAL_THREADS)
foreach library $::env(ARRIVAL_LIBRARIES) { read_liberty $library }
read_db $::env(ARRIVAL_DB)
read_spef $::env(ARRIVAL_SPEF)

set ::clock_tree_built 1
source $::env(ARRIVAL_SDC)

# ---- Listing ---------------------------------------------------------------

set listing [open $::env(ARRIVAL_OUTPUT).new w]
puts $listing "database\t[file normalize $::env(ARRIVAL_DB)]"
puts $listing "spef\t[file normalize $::env(ARRIVAL_SPEF)]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "$name: no reference register, only '$words'"
  }
  set pin [get_full_name [lindex $words 3]]
  set mean [mean_clock_arrival $name]
  puts $listing [join [list clock $name $pin [format %.6f $mean]] \t]
  puts [format "%-5s %8.1f ps  %s" $name $mean $pin]
}
close $listing
file rename -force $::env(ARRIVAL_OUTPUT).new $::env(ARRIVAL_OUTPUT)
