# ----------------------------------------------------------------------------
# fences.tcl
# Fence membership of the top's cells
# ----------------------------------------------------------------------------

# The first fence with a matching pattern takes the cell; an empty name
# leaves it unfenced. The crossing link's westward flops sit at the south
# end of the strip and the column, so that its wires take the south
# corridor. The partitions' reset flops stay free to settle beside their
# partitions, and the east copy of the reset stage goes with the east units.
set ::fence_patterns {
  link_west {u_west/u_rx.in_*}
  link_east {u_east/u_tx.link_*}
  {}        {u_reset/part_rst_n*}
  east      {u_reset/east_stage* u_east/*}
  west      {u_reset/* u_west/*}
}

proc fence_of {inst_name} {
  foreach {fence patterns} $::fence_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        return $fence
      }
    }
  }
  return ""
}
