# ----------------------------------------------------------------------------
# dsa_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/dsa_top.limits.toml"
design  = "design.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/dsa_top/synth/dsa_top.v"
def   = "build/dsa_top/final/dsa_top.def"
gds   = "build/dsa_top/final/dsa_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dsa_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsa_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift mode: the functional budgets, held in both modes
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "q*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ls_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "l1_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "dsa_part"
lef  = "build/dsa_part/views/dsa_part.lef"
gds  = "build/dsa_part/final/dsa_part.gds"
lib  = { slow = "build/dsa_part/views/dsa_part_SS.lib", typical = "build/dsa_part/views/dsa_part_TT.lib", fast = "build/dsa_part/views/dsa_part_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties the top's scan outputs low"

# ----------------------------------------------------------------------------
# Clock, reset and scan ports, in both modes
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
