# ----------------------------------------------------------------------------
# slvt.tcl
# SLVT share of the standard cells
# ----------------------------------------------------------------------------

# The share is taken over the level's own standard cells by count. Fill and
# decap cells (CORE SPACER) and taps (CORE WELLTAP) are left out of both
# counts, because the fill step places them in every flavour and neither
# carries logic. Macros and partitions are not cells of this level.

foreach name {CHECK_DB SLVT_LIMIT} {
  if {![info exists ::env($name)]} {
    utl::error CHK 201 "$name is not set."
  }
}
set limit $::env(SLVT_LIMIT)
if {![file exists $::env(CHECK_DB)]} {
  utl::error CHK 202 "Database $::env(CHECK_DB) does not exist."
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ---- Counts ----------------------------------------------------------------

set counts [dict create SL 0 L 0 R 0 other 0]
set left_out [dict create fill 0 fill_slvt 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  switch [$master getType] {
    CORE_SPACER {
      dict incr left_out fill
      if {[string match *_SL $name]} { dict incr left_out fill_slvt }
      continue
    }
    CORE_WELLTAP {
      dict incr left_out taps
      continue
    }
  }
  if {[regexp {_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
  utl::error CHK 203 "No standard cells in $::env(CHECK_DB)."
}

# ---- Report ----------------------------------------------------------------

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%-36s %10d" "standard cells counted" $cells]
puts [format "%-36s %10d  %5.1f%%" "  SLVT" [dict get $counts SL] $share]
puts [format "%-36s %10d  %5.1f%%" "  LVT" [dict get $counts L] [expr {100.0 * [dict get $counts L] / $cells}]]
puts [format "%-36s %10d  %5.1f%%" "  RVT" [dict get $counts R] [expr {100.0 * [dict get $counts R] / $cells}]]
puts [format "%-36s %10d" "  no flavour suffix" [dict get $counts other]]
puts [format "%-36s %10d  (%d SLVT)" "fill and decap cells, left out" [dict get $left_out fill] [dict get $left_out fill_slvt]]
puts [format "%-36s %10d" "taps, left out" [dict get $left_out taps]]
puts [format "%-36s %9.1f%%  (limit %s%%)" "SLVT share" $share $limit]

if {$share > $limit} {
  utl::error CHK 204 [format "SLVT share %.1f%% is over %s%%." $share $limit]
}
puts "SLVT check: clean."
