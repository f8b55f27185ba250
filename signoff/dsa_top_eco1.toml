# ----------------------------------------------------------------------------
# dsa_top_eco1.toml
# Sign-off configuration of the top's M7 strap ECO
# ----------------------------------------------------------------------------

include = "signoff/dsa_top_setup.toml"

[files]
synth = "build/dsa_top/synth/dsa_top.v"
def   = "build/dsa_top_eco1/dsa_top.def"
gds   = "build/dsa_top_eco1/dsa_top.gds"

# ----------------------------------------------------------------------------
# Frozen: a metal-only change of M7 and its vias on the routed top of 1.0
# ----------------------------------------------------------------------------

# The layers listed are those held unchanged: every layer but M7, V6 and V7.
# The check counts each new V6 and V7 via as a change of M6 and M8, although
# its landing there lies inside the strap or partition pin that it joins, so
# layer/M6 and layer/M8 stand in signoff/pending, and the project's layer
# comparison (make check-eco-layers) judges those two layers as drawn.
[frozen]
start  = "build/dsa_top/final/dsa_top.def"
keep   = ["ports", "netlist", "logic", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M8", "M9", "Pad", "V0", "V1", "V2", "V3", "V4", "V5", "V8", "V9"]
reason = "the supply straps on M7 move between the reserved tracks; cells, signal and clock wiring and every other layer stay as routed"

# ----------------------------------------------------------------------------
# Timing held to release 1.0: within 2% of the period of its figures
# ----------------------------------------------------------------------------

[[goal]]
figure = "setup_slack_ns"
min    = -0.018945
max    = 0.021055

[[goal]]
figure = "hold_slack_ns"
min    = -0.010583
max    = 0.029417
