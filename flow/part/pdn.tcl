# ----------------------------------------------------------------------------
# pdn.tcl
# Partition power grid on M1, M2, M5 and M6
# ----------------------------------------------------------------------------

# ---- Supply nets -----------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid -------------------------------------------------------------

# The M6 straps are the block's supply pins. Each one is 0.16 um wide and sits
# midway between two reserved M6 tracks (every fifth one, 0.32 um apart), so
# that it covers none of them. The pitch is a multiple of 0.32 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.110
add_pdn_stripe -grid core -layer M6 -width 0.16  -spacing 0.16  -pitch 5.44 -offset 1.010

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- Bank macros -----------------------------------------------------------

# The macros' supply pins are M4 bars; the core M5 straps that cross them
# connect down to them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}
