# ----------------------------------------------------------------------------
# dsa_top_eco1.toml
# Sign-off configuration of the top's M7 strap ECO
# ----------------------------------------------------------------------------

# The top's flow draws its M7 straps between the reserved tracks itself, so
# ECO 1 is no longer built. This configuration runs at commit 8289423, where
# make builds the ECO's layout (make top-eco1).

include = "signoff/dsa_top_setup.toml"

[files]
synth = "build/dsa_top/synth/dsa_top.v"
def   = "build/dsa_top_eco1/dsa_top.def"
gds   = "build/dsa_top_eco1/dsa_top.gds"

# ----------------------------------------------------------------------------
# Frozen: a metal-only change of M7 and its vias on the routed top of 1.0
# ----------------------------------------------------------------------------

# The layers listed are those held unchanged: every layer but M7, V6 and V7.
# The check counts a via as a shape on both of its metals, so the new V6 and
# V7 vias of the straps show as changes of the supply nets on M6 and M8, and
# the supply nets are excepted. The run's notes give the layers where the
# exception allowed a change, and the project's layer comparison (make
# check-eco-layers) holds the drawn M6 and M8, supply included.
[frozen]
start  = "build/dsa_top/final/dsa_top.def"
keep   = ["ports", "netlist", "logic", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["VDD", "VSS"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M8", "M9", "Pad", "V0", "V1", "V2", "V3", "V4", "V5", "V8", "V9"]
reason = "the supply straps on M7 move between the reserved tracks, with new V6 and V7 vias to M6 and M8; cells, signal and clock wiring and every other layer stay as routed"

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
