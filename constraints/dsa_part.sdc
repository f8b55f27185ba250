# ----------------------------------------------------------------------------
# dsa_part.sdc
# Partition constraints for placement and routing
# ----------------------------------------------------------------------------

# Units are ps and fF.

# ---- Clock -----------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# scan_en is left free here, so that shift paths get hold repair as well.

# ---- Derates ---------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The bank macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---- Port environment ------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---- Port budgets ----------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top's port buffer and its wire to the partition pin take up to 30 ps
# of the block's 450 ps input budget, so the quadrant inputs close against
# 480 ps here. Against 450 ps, a result valid input of the top missed setup
# by 1.3 ps at sign-off (runs/top-route-15).
set quadrant_inputs  [get_ports -filter "direction == input"  q_*]
set quadrant_outputs [get_ports -filter "direction == output" q_*]
set_input_delay  {*}$outside -max 480 $quadrant_inputs
set_input_delay  {*}$outside -min 0   $quadrant_inputs
set_output_delay {*}$outside -max 400 $quadrant_outputs
set_output_delay {*}$outside -min 0   $quadrant_outputs

# The memory, page-control, reset and scan ports connect to registers of the
# top, which routes them through its channels. Both ends are registered, so
# the period is split evenly: 500 ps for the partition, 500 ps for the top.
set top_inputs  [get_ports {mem_* pg_* rst_n scan_en scan_in*} -filter "direction == input"]
set top_outputs [get_ports {mem_* pg_* scan_out*} -filter "direction == output"]
set_input_delay  {*}$outside -max 500 $top_inputs
set_input_delay  {*}$outside -min 0   $top_inputs
set_output_delay {*}$outside -max 500 $top_outputs
set_output_delay {*}$outside -min 0   $top_outputs

# ---- Scan enable -----------------------------------------------------------

# scan_en changes only between shift and capture, under the 100 MHz test
# clock, so its paths get ten periods of clk here. Its tree reaches about
# 8,900 flops, and a single cycle would leave it 380 ps after the port budget
# and the SE setup time, about what a buffer tree of that size takes at the
# slow corner. Sign-off holds it constant in each mode.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]
