# ----------------------------------------------------------------------------
# scan.tcl
# Swap every flop for its scan twin
# ----------------------------------------------------------------------------

# The placer's own scan commands fail on this kit, so the swap is done in the
# database. SDFH has QN only, like DFFHQN, so every flop keeps its polarity.
# Each new flop keeps the old name, place and nets. Its SE pin joins scan_en
# and its SI pin stays open until the chains are stitched after placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend refused "[$inst getName] ($master)" }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 910 "Scan flops: $swapped swapped."
if {[llength $refused]} {
    utl::error FLW 911 "Flops without a scan twin: [lrange $refused 0 9]"
}
