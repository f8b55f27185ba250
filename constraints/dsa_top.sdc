# ----------------------------------------------------------------------------
# dsa_top.sdc
# Top constraints for the layout flow
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF. The sign-off mode files set the periods
# and the scan enable case before they source this file; the flow reads it
# alone, at speed, with scan_en free so that shift paths also get hold repair.
set flow_only [expr {![info exists clk_period]}]
if {![info exists clk_period]}  { set clk_period  1000 }
if {![info exists aclk_period]} { set aclk_period 2000 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

# aclk is clk divided by two upstream with rising edges aligned, so it is a
# port clock on the same time base and is timed against clk without groups.
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging and translation macros have a typical view only, so their
# arcs carry 10% either way.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival aclk]

# ----------------------------------------------------------------------------
# Quadrant ports (clk)
# ----------------------------------------------------------------------------

set quadrant_in  [get_ports -filter "direction == input"  {q0_* q1_* q2_* q3_*}]
set quadrant_out [get_ports -filter "direction == output" {q0_* q1_* q2_* q3_*}]
set_input_delay  {*}$core_edge -max 450 $quadrant_in
set_input_delay  {*}$core_edge -min 0   $quadrant_in
set_output_delay {*}$core_edge -max 400 $quadrant_out
set_output_delay {*}$core_edge -min 0   $quadrant_out

# ----------------------------------------------------------------------------
# Load/store port (clk)
# ----------------------------------------------------------------------------

set ls_in  [get_ports -filter "direction == input"  ls_*]
set ls_out [get_ports -filter "direction == output" ls_*]
set_input_delay  {*}$core_edge -max 450 $ls_in
set_input_delay  {*}$core_edge -min 0   $ls_in
set_output_delay {*}$core_edge -max 400 $ls_out
set_output_delay {*}$core_edge -min 0   $ls_out

# ----------------------------------------------------------------------------
# L1 spill and fill links (clk)
# ----------------------------------------------------------------------------

set l1_in  [get_ports -filter "direction == input"  l1_*]
set l1_out [get_ports -filter "direction == output" l1_*]
set_input_delay  {*}$core_edge -max 550 $l1_in
set_input_delay  {*}$core_edge -min 0   $l1_in
set_output_delay {*}$core_edge -max 550 $l1_out
set_output_delay {*}$core_edge -min 0   $l1_out

# ----------------------------------------------------------------------------
# Control registers (aclk)
# ----------------------------------------------------------------------------

set axi_in  [get_ports -filter "direction == input"  axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$axi_edge -max 1000 $axi_in
set_input_delay  {*}$axi_edge -min 0    $axi_in
set_output_delay {*}$axi_edge -max 1000 $axi_out
set_output_delay {*}$axi_edge -min 0    $axi_out

# ----------------------------------------------------------------------------
# Resets and scan
# ----------------------------------------------------------------------------

# Chain 17 shifts on aclk, every other chain on clk
set core_chains {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_test_in  [get_ports -filter "direction == input"  [concat rst_n scan_en $core_chains]]
set core_test_out [get_ports -filter "direction == output" $core_chains]
set axi_test_in   [get_ports {aresetn scan_in[17]}]
set axi_test_out  [get_ports {scan_out[17]}]

set_input_delay  {*}$core_edge -max 450 $core_test_in
set_input_delay  {*}$core_edge -min 0   $core_test_in
set_output_delay {*}$core_edge -max 400 $core_test_out
set_output_delay {*}$core_edge -min 0   $core_test_out

set_input_delay  {*}$axi_edge -max 1000 $axi_test_in
set_input_delay  {*}$axi_edge -min 0    $axi_test_in
set_output_delay {*}$axi_edge -max 1000 $axi_test_out
set_output_delay {*}$axi_edge -min 0    $axi_test_out

# scan_en changes only between shift and capture, and the chains shift
# only under the 100 MHz test clock, so in the flow these paths get 10 ns,
# counted in periods of the capturing clock. The partition's view asks for
# 1.37 ns of setup at its scan_en pin and 0.4 ns at its scan inputs, which
# with the port budgets leaves less than nothing at 1 GHz. Sign-off holds
# scan_en constant in each mode, so only the flow reads these lines. Hold
# moves in periods of the capturing clock too (-end), because scan_en is
# launched on clk and captured by aclk flops.
if {$flow_only} {
  set test_in [get_ports {scan_en scan_in*}]
  set_multicycle_path -setup 10 -from $test_in -to [get_clocks clk]
  set_multicycle_path -hold  9  -end -from $test_in -to [get_clocks clk]
  set_multicycle_path -setup 5  -from $test_in -to [get_clocks aclk]
  set_multicycle_path -hold  4  -end -from $test_in -to [get_clocks aclk]
  set_multicycle_path -setup 10 -to $core_test_out
  set_multicycle_path -hold  9  -to $core_test_out
  set_multicycle_path -setup 5  -to $axi_test_out
  set_multicycle_path -hold  4  -to $axi_test_out
}

