# ----------------------------------------------------------------------------
# stitch.tcl
# Four scan chains stitched by location
# ----------------------------------------------------------------------------

# After the first global placement the scan flops are ordered along one
# serpentine over the core, starting at the south-west corner beside the scan
# pins, and cut into four chains of equal length. Chain i runs from
# scan_in[i] to scan_out[i].

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 4
set band   [expr {int(10.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
if {[llength $flops] < $chains} {
    utl::error FLW 912 "Only [llength $flops] scan flops for $chains chains."
}

# Net on a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Net on a flop's QN pin, made if the pin has none
proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]

    set net [port_net "scan_in\[$chain\]"]
    for {set i $first} {$i <= $last} {incr i} {
        set flop [lindex $flops $i 2]
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }

    # The port's tie-off goes, and the last flop drives it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        foreach pin [$tie_net getITerms] {
            set driver [$pin getInst]
            if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
            odb::dbNet_destroy $tie_net
        }
    }
    $port connect $net

    utl::info FLW 913 "Scan chain $chain: [expr {$last - $first + 1}] flops."
}

# ---- Port buffers ----------------------------------------------------------

source [file join [file dirname [info script]] ports.tcl]
