# ----------------------------------------------------------------------------
# load_flat.tcl
# Reads the top and four partitions with parasitics
# ----------------------------------------------------------------------------

set parts {u_part0 u_part1 u_part2 u_part3}

set inputs [list $::env(FLAT_SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
                 $::env(PART_NETLIST) $::env(PART_SPEF) {*}$::env(FLAT_LIBRARIES)]
set missing {}
foreach file $inputs {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  utl::error FLW 960 "Flat session: missing [join $missing {, }]"
}

set_thread_count $::env(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBRARIES) { read_liberty $library }
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
link_design -hier dsa_top

read_spef $::env(TOP_SPEF)
foreach part $parts { read_spef -path $part $::env(PART_SPEF) }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The partition's banks have a typical view only, like the top's macros,
# but the top constraints never see them as cells
set banks [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late  1.10 -cell_delay $banks

# The constraints set the output loads after the parasitics were read, so
# the top's file is read again for its port nets to be timed with them.
read_spef $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Ports and tie cells without loads have no parasitics and need none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
