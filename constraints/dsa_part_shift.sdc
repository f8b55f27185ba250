# ----------------------------------------------------------------------------
# dsa_part_shift.sdc
# Partition sign-off constraints, scan shift mode
# ----------------------------------------------------------------------------

# Units are ps and fF.

# ---- Clock -----------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift mode: scan_en is held high, so every flop loads its SI pin and the
# chains shift at 100 MHz.
set_case_analysis 1 [get_ports scan_en]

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

set quadrant_inputs  [get_ports -filter "direction == input"  q_*]
set quadrant_outputs [get_ports -filter "direction == output" q_*]
set_input_delay  {*}$outside -max 450 $quadrant_inputs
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
