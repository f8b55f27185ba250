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

[frozen]
start  = "build/dsa_top/final/dsa_top.def"
keep   = ["ports", "netlist", "logic", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "V6", "V7"]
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
