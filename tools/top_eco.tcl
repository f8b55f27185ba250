# ----------------------------------------------------------------------------
# top_eco.tcl
# Layout tool repair of the routed top
# ----------------------------------------------------------------------------

# laypnr's repair_routed_timing extracts, repairs setup, hold and limits,
# routes the changes and undoes a round that loses. Times are in ps. The
# hold margin covers the few ps by which the flow's extraction and sign-off
# differed on the routed top. The top around the partition with read
# records ended 35 ps short on a quadrant result input after its second
# round, whose third round was undone for too little gain (RCX-0970), so
# every round that gains is kept and the rounds for a closing miss are
# added.
repair_routed_timing -setup_margin 10 -hold_margin 5 -all_gains -more_rounds \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
