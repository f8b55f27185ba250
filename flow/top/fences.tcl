# ----------------------------------------------------------------------------
# fences.tcl
# Fence membership of the top's cells
# ----------------------------------------------------------------------------

# The first fence with a matching pattern takes the cell; an empty name
# leaves it unfenced. The crossing link's westward flops sit at the south
# end of the strip and the column, so that its wires take the south
# corridor. The partitions' reset flops stay free to settle towards their
# partitions, and the east copy of the reset stage goes with the east units.
set ::fence_patterns {
  link_west {u_west/u_rx.in_*}
  link_east {u_east/u_tx.link_*}
  {}        {u_reset/part_rst_n*}
  east      {u_reset/east_stage* u_east/*}
  west      {u_reset/stage* u_reset/part_* u_reset/core_* u_west/*}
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

# The reset pipeline's gates have no names of their own. Each goes with the
# flop that drives it, so the inverter behind the east copy's only output
# (QN) is placed in the east column and not beside the west stages.
proc reset_gate_fence {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} continue
      set name [string map {\\ {}} [[$driver getInst] getName]]
      if {[string match u_reset/* $name]} {
        return [fence_of $name]
      }
    }
  }
  return west
}

proc inst_fence {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set fence [fence_of $name]
  if {$fence eq "" && [string match u_reset/* $name] && ![string match u_reset/part_rst_n* $name]} {
    set fence [reset_gate_fence $inst]
  }
  return $fence
}
