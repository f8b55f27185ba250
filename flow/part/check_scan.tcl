# ----------------------------------------------------------------------------
# check_scan.tcl
# Traces the four scan chains of a placement
# ----------------------------------------------------------------------------

# Reads the database named by PLACED_DB. Every flop must be a scan flop, and
# each chain must run from scan_in[i] to scan_out[i] through SI and QN pins,
# with only buffers and inverters between them.

read_db $::env(PLACED_DB)

set block  [ord::get_db_block]
set chains 4
set faults {}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getNet] }
    }
    return NULL
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Next scan flop whose SI the net reaches
proc next_flop {net depth} {
    if {$net eq "NULL" || $depth > 20} { return "" }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} { return [$pin getInst] }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [is_repeater $inst]} {
            set flop [next_flop [output_net $inst] [expr {$depth + 1}]]
            if {$flop ne ""} { return $flop }
        }
    }
    return ""
}

proc reaches_port {net name depth} {
    if {$net eq "NULL" || $depth > 20} { return 0 }
    foreach port [$net getBTerms] {
        if {[$port getName] eq $name} { return 1 }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [is_repeater $inst]} {
            if {[reaches_port [output_net $inst] $name [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

# ---- Flops -----------------------------------------------------------------

set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend faults "[$inst getName] ($master) is no scan flop" }
    if {[string match SDF* $master]} { incr scan_flops }
}

# ---- Chains ----------------------------------------------------------------

set on_chains 0
set visited {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[set flop [next_flop $net 0]] ne ""} {
        if {[dict exists $visited $flop]} { lappend faults "chain $chain loops at [$flop getName]"; break }
        dict set visited $flop 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$chain\]" 0]} {
        lappend faults "chain $chain stops after $length flops, short of scan_out\[$chain\]"
    }
    puts [format "chain %d: %6d flops" $chain $length]
    incr on_chains $length
}
if {$on_chains != $scan_flops} {
    lappend faults "$on_chains of $scan_flops scan flops are on the chains"
}

# ---- Verdict ---------------------------------------------------------------

foreach fault [lrange $faults 0 19] { puts "FAULT $fault" }
if {[llength $faults]} {
    utl::error FLW 921 "Scan check: [llength $faults] faults."
}
puts "Scan check: clean ($scan_flops flops on $chains chains)."
