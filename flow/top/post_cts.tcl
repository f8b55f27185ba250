# ----------------------------------------------------------------------------
# post_cts.tcl
# Clock alignment and port budgets on the built tree, then repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] budgets.tcl]

# ----------------------------------------------------------------------------
# aclk aligned with clk
# ----------------------------------------------------------------------------

# The aclk tree holds about 80 registers and comes out some 200 ps ahead of
# the clk tree, while the control registers time aclk against clk without
# groups. Buffers between the aclk port buffer and its tree bring the mean
# arrival of aclk within 10 ps of that of clk, which keeps the crossing
# paths out of hold repair.
set block [ord::get_db_block]
set port_buffer [[lindex [[[$block findBTerm aclk] getNet] getITerms] 0] getInst]
set box [$port_buffer getBBox]
set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0 + 1.0}]]

set clk_arrival [mean_clock_arrival clk]
set delays 0
while {[mean_clock_arrival aclk] < $clk_arrival - 10} {
  if {$delays == 30} {
    utl::error FLW 940 "aclk still [expr {$clk_arrival - [mean_clock_arrival aclk]}] ps ahead of clk after 30 buffers."
  }
  set root [[$port_buffer findITerm Y] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] -location $location \
    -buffer_name aclk_delay -net_name aclk_delay_net
  incr delays
}
utl::info FLW 941 [format "aclk delayed by %d buffers: mean arrival %.1f ps, clk %.1f ps." \
  $delays [mean_clock_arrival aclk] $clk_arrival]

# The budgets follow the new aclk arrival
source [file join [file dirname [info script]] budgets.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup

# Hold repair is capped at 5% of the cells, so that a budget or a tree gone
# wrong shows up in the report below and not as thousands of buffers. The
# cap ends the repair with an error, which is kept as a warning here.
if {[catch {repair_timing_helper -hold -max_buffer_percent 5} message]} {
  utl::warn FLW 942 "Hold repair stopped: $message"
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
