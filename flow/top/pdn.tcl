# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid over the partitions' M6 straps
# ----------------------------------------------------------------------------

global block

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# M8 and M9 carry no resistance in the platform, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Nets and domain
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Channels kept clear
# ----------------------------------------------------------------------------

# The rails' M5 and M6 straps belong in the strips and bands alone. While
# the grid is built, obstructions over every hard placement blockage
# (channels, corridor and keep-out) keep them out, and pdn_post.tcl removes
# them again. The clock and repeater bands are blocked for placement only,
# and get straps.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  if {[odb::dbBoolProperty_find $blockage clock_band] ne "NULL"} continue
  if {[odb::dbBoolProperty_find $blockage repeater_band] ne "NULL"} continue
  set box [$blockage getBBox]
  foreach layer {M5 M6} {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBoolProperty_create $obstruction grid_only 1
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and strip straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Mesh over everything. The supply is fed at single M9 points, 50 um apart
# for each rail, and the current has to gather into them: M8 and M9 are
# dense meshes, every 10 um for each rail, of straps at M8's widest (2 um)
# and at 4 um on M9, whose spacing then falls to 1 um. mesh.tcl fills the
# M8 gaps after placement. Each feed point lies on a crossing of its rail's
# M8 and M9 straps (VSS at 22.5 + 50i, 2.5 + 50j um, VDD at 47.5 + 50i,
# 27.5 + 50j um), which puts every partition's middle within 18 um of a
# feed column of each rail.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 4.0   -spacing 1.0   -pitch 10.0 -offset 2.5

# Via cut pitches keep V6 and V8 spacing legal
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Partitions: their M6 supply straps meet the M7 mesh
define_pdn_grid -name partitions -macro -cells dsa_part -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M4 supply pins meet the strip straps on M5
define_pdn_grid -name srams -macro -cells {fakeram7_.*} -voltage_domains CORE -halo 2.0
add_pdn_connect -grid srams -layers {M4 M5}
