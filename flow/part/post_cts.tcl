# ----------------------------------------------------------------------------
# post_cts.tcl
# Bank clocks on the tree, then timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ---- Leaf buffers ----------------------------------------------------------

# Each buffer that drives a flop's clock pin, with its centre
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[dict exists $leaves [$driver getName]]} continue
        set box [$driver getBBox]
        dict set leaves [$driver getName] [list $driver \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# ---- Bank clocks -----------------------------------------------------------

# A bank's clock pin loads as much as 40 to 50 flops (25 fF), so on a shared
# leaf net it pushed that net's slew over 70 ps at TT. Each bank gets a
# buffer of its own instead, fed from the same net as the nearest leaf
# buffer and placed next to the pin, so it is clocked with the flops around
# it at one buffer's depth.
set bank_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach name $::bank_clocks {
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {leaf_name leaf} $leaves {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
    if {$best eq ""} { utl::error FLW 931 "No leaf buffer of the clock tree found." }
    set leaf_input ""
    foreach leaf_pin [[lindex $best 1] getITerms] {
        if {[$leaf_pin isInputSignal]} { set leaf_input [$leaf_pin getNet] }
    }

    set suffix [string map {. _} $name]
    set buffer [odb::dbInst_create $block $bank_buffer clkbuf_bank_$suffix]
    set net    [odb::dbNet_create $block clknet_bank_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set bank_box [[$pin getInst] getBBox]
    if {$x - [$bank_box xMin] > [$bank_box xMax] - $x} {
        set buffer_x [expr {[$bank_box xMax] + 1080}]
    } else {
        set buffer_x [expr {[$bank_box xMin] - 1080 - [$bank_buffer getWidth]}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 932 "$name/clk on [$buffer getName], fed from [$leaf_input getName]."
}

# ---- Port budgets ----------------------------------------------------------

# The budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]

# ---- Repair ----------------------------------------------------------------

# Setup only: hold is repaired once, at global route, on the routes'
# parasitics. Repaired here too, the two repairs together inserted as many
# hold buffers, and the buffers put in on placement estimates cost the
# final setup slack 12 ps (part-route-6).
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
