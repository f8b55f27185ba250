# ----------------------------------------------------------------------------
# clock.tcl
# Opens the bands and lifts the fences before detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] rules.tcl]

# The bands hold taps and end caps, which fail the placement check under a
# blockage. Global placement kept the logic far from them, so detailed
# placement leaves them to the clock tree and to the repair buffers.

set block [ord::get_db_block]

set clock_bands 0
set repeater_bands 0
foreach blockage [$block getBlockages] {
  if {[odb::dbBoolProperty_find $blockage clock_band] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr clock_bands
  } elseif {[odb::dbBoolProperty_find $blockage repeater_band] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr repeater_bands
  }
}
if {$clock_bands != 1 || $repeater_bands != 4} {
  error "expected one clock band and four repeater band blockages, found $clock_bands and $repeater_bands"
}

# ----------------------------------------------------------------------------
# Fences lifted
# ----------------------------------------------------------------------------

# The fences have done their work once global placement has put each
# group's cells in its region. Repair buffers take the group of their
# driver's module, and the clock tree's leaf buffers join none, so with the
# fences kept, legalization moved such buffers up to 447 um, away from the
# loads they were placed for. The port bands stay, since they hold port
# buffers alone.
set lifted 0
foreach region [$block getRegions] {
  if {![string match fence_* [$region getName]]} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr lifted
}
if {$lifted != 4} {
  error "expected four fences, found $lifted"
}

# ----------------------------------------------------------------------------
# Port buffers kept
# ----------------------------------------------------------------------------

# Timing repair may remove buffers from here on (see post_cts.tcl), so the
# port buffers are marked to stay.
set kept 0
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 925 "Port buffers kept: $kept."
