# ----------------------------------------------------------------------------
# clock.tcl
# Opens the clock band before detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] rules.tcl]

# The band holds taps and end caps, which fail the placement check under a
# blockage. Global placement kept the logic far from it, so detailed
# placement leaves the band to the clock tree and to later repair buffers.

set block [ord::get_db_block]

set opened 0
foreach blockage [$block getBlockages] {
  if {[odb::dbBoolProperty_find $blockage clock_band] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 1} {
  error "expected one clock band blockage, found $opened"
}
