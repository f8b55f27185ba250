# ----------------------------------------------------------------------------
# netlist.tcl
# Verilog netlist of a layout database
# ----------------------------------------------------------------------------

# Reads NETLIST_DB and writes NETLIST_FILE without the cells that carry no
# signal pin (taps and fill), which have no logic view.

read_db $::env(NETLIST_DB)

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
