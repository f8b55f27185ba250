# ----------------------------------------------------------------------------
# pre_cts.tcl
# Bank clock pins held off the tree builder
# ----------------------------------------------------------------------------

source [file join [file dirname $::env(DESIGN_CONFIG)] rules.tcl]

# The tree builder would put the banks on a tree of their own, clocked apart
# from the flops that feed them. Their clock pins leave the clock net here and
# join the register tree in the post-tree hook.
set ::bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} continue
    lappend ::bank_clocks [$inst getName]
    $pin disconnect
}
utl::info FLW 930 "Bank clock pins held off the tree: [llength $::bank_clocks]."
