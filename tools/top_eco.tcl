# ----------------------------------------------------------------------------
# top_eco.tcl
# Layout tool repair of the routed top
# ----------------------------------------------------------------------------

# laypnr's repair_routed_timing extracts, repairs setup, hold and limits,
# routes the changes and undoes a round that loses. Times are in ps. The
# hold margin covers the few ps by which the flow's extraction and sign-off
# differed on the routed top.
repair_routed_timing -setup_margin 10 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
