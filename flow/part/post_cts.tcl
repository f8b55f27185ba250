# ----------------------------------------------------------------------------
# post_cts.tcl
# Bank clocks on the tree, then timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ---- Leaf nets -------------------------------------------------------------

# Each net that reaches a flop's clock pin, with the centre of its driver
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set box [[$pin getInst] getBBox]
            dict set leaves [$net getName] [list $net \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

# ---- Bank clocks -----------------------------------------------------------

# A bank's clock pin joins the leaf net whose driver stands nearest to it, so
# that the bank is clocked with the flops around it.
foreach name $::bank_clocks {
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {net_name leaf} $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { utl::error FLW 931 "No leaf net of the clock tree found." }
    $pin connect [lindex $best 1]
    utl::info FLW 932 "$name/clk on [[lindex $best 1] getName]."
}

# ---- Port budgets ----------------------------------------------------------

# The budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]

# ---- Repair ----------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
