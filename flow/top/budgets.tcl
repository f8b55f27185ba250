# ----------------------------------------------------------------------------
# budgets.tcl
# Port budgets read again on the built tree
# ----------------------------------------------------------------------------

# The flow drops the constraints' path after the clock tree, and the budgets
# written with the database lose the helper's reference to the mean clock
# arrival. The constraints are read again here, from their own variable.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
