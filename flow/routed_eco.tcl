# Placed cells, locked while the buffers of a routed ECO are legalized
proc lock_placed_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Every net at a pin of a buffer whose net matches pattern loses its wires,
# so that both halves of each split net are routed again.
proc unroute_buffered_nets {block pattern} {
  foreach net [$block getNets] {
    if {[string match $pattern [$net getName]]} {
      foreach iterm [$net getITerms] {
        foreach term [[$iterm getInst] getITerms] {
          set touched [$term getNet]
          if {$touched ne "NULL" && ![$touched isSpecial] && [$touched getWire] ne "NULL"} {
            odb::dbWire_destroy [$touched getWire]
          }
        }
      }
    }
  }
}
