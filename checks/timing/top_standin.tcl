# ----------------------------------------------------------------------------
# top_standin.tcl
# Top netlist and route-estimate parasitics before routing
# ----------------------------------------------------------------------------

# For development only: the wires are the global router's, priced by the
# kit's layer values, until the routed top is extracted.

set_thread_count $::env(STANDIN_THREADS)
foreach library $::env(STANDIN_LIBRARIES) { read_liberty $library }
read_db $::env(STANDIN_DB)
source $::env(RC_RULES)

write_verilog $::env(STANDIN_NETLIST)
estimate_parasitics -global_routing -spef_file $::env(STANDIN_SPEF)
report_parasitic_annotation
