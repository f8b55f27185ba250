# ----------------------------------------------------------------------------
# post_cts.tcl
# Clock alignment and port budgets on the built tree, then repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] budgets.tcl]

# Repair after the tree and at global route may remove buffers. Placement's
# repair leaves chains of single-fanout buffers on the reset's long nets, one
# of which climbed to the die's north-west corner and back (runs/top-route-6);
# only their removal lets the repair take such a detour out. The port buffers
# are kept by clock.tcl.
set ::env(SKIP_BUFFER_REMOVAL) 0

# ----------------------------------------------------------------------------
# aclk aligned with clk
# ----------------------------------------------------------------------------

# Two corners are loaded, so every arrival below is read at the slow one.
# The aclk tree holds about 80 registers and comes out some 200 ps ahead of
# the clk tree, while the control registers time aclk against clk without
# groups. Buffers between the aclk port buffer and its tree bring the mean
# arrival of aclk within 10 ps of that of clk, which keeps the crossing
# paths out of hold repair.
set block [ord::get_db_block]
set port_buffer [[lindex [[[$block findBTerm aclk] getNet] getITerms] 0] getInst]
set box [$port_buffer getBBox]
set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0 + 1.0}]]

set clk_arrival [mean_clock_arrival clk slow]
set delays 0
while {[mean_clock_arrival aclk slow] < $clk_arrival - 10} {
  if {$delays == 30} {
    utl::error FLW 940 "aclk still [expr {$clk_arrival - [mean_clock_arrival aclk slow]}] ps ahead of clk after 30 buffers."
  }
  set root [[$port_buffer findITerm Y] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] -location $location \
    -buffer_name aclk_delay -net_name aclk_delay_net
  incr delays
}
utl::info FLW 941 [format "aclk delayed by %d buffers: mean arrival %.1f ps, clk %.1f ps." \
  $delays [mean_clock_arrival aclk slow] $clk_arrival]

# ----------------------------------------------------------------------------
# Partition clock legs
# ----------------------------------------------------------------------------

# The partitions' clock pins sit at the channel crossing next to the clock
# entry, so the tree reaches them far earlier than the top's registers in
# the strips. Each pin gets delay buffers until its arrival plus the
# partition's own mean insertion (PART_CLOCK_INSERTION, from the partition's
# timing view run) lies within 10 ps of the top's mean arrival. That keeps
# both levels' registers within the budget between levels, and the quadrant
# ports' budgets, which count from the top's mean, meet the partitions.
proc pin_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 945 "No clk arrival at $pin_name: $text"
  }
  expr {($early + $late) / 2.0}
}

# The buffers go in the clock band at the height of the pin
set part_insertion $::env(PART_CLOCK_INSERTION)
set west_box [[$block findInst u_part0] getBBox]
set east_box [[$block findInst u_part1] getBBox]
set band_x [expr {([$west_box xMax] + [$east_box xMin]) / 2000.0}]
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set pin_box [[[$block findInst $part] findITerm clk] getBBox]
  set location [list $band_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]]
  set delays 0
  while {[pin_arrival $part/clk] + $part_insertion < $clk_arrival - 10} {
    if {$delays == 30} {
      utl::error FLW 943 "$part clock pin still early after 30 buffers."
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $part/clk] -location $location \
      -buffer_name ${part}_clock_delay -net_name ${part}_clock_net
    incr delays
  }
  utl::info FLW 944 [format "%s clock pin delayed by %d buffers: %.1f ps, registers about %.1f ps." \
    $part $delays [pin_arrival $part/clk] [expr {[pin_arrival $part/clk] + $part_insertion}]]
}

# The budgets follow the new arrivals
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

# A hold buffer between a quadrant port buffer and its partition pin joins
# the port band of that quadrant. Left out of the band, which is exclusive,
# one was legalized 100 um away in the east column, and its wires there and
# back cost about 100 ps of a quadrant result input's setup budget
# (runs/top-route-15). Chains of such buffers join one by one.
proc band_of_neighbours {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL" && [string match ports_q* [$group getName]]} {
        return $group
      }
    }
  }
  return NULL
}

set banded 0
set joined 1
while {$joined} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match hold* [$inst getName]]} continue
    set group [band_of_neighbours $inst]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr banded
      set joined 1
    }
  }
}
utl::info FLW 946 "Hold buffers moved into the port bands: $banded."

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
