# ----------------------------------------------------------------------------
# dsa_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/dsa_top_setup.toml"

[files]
synth = "build/dsa_top/synth/dsa_top.v"
def   = "build/dsa_top/final/dsa_top.def"
gds   = "build/dsa_top/final/dsa_top.gds"
