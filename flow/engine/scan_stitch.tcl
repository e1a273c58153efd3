proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Removes the cells that drive a net, and with them every net and cell that
# then feeds nothing.
proc drop_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set feeds {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend feeds [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach feed $feeds {
      drop_unloaded $feed
    }
  }
}

proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  drop_drivers $net
  odb::dbNet_destroy $net
}

# Links the flops of each chain in the order of the chains file and returns
# them in that order. The scan flops have only QN, so every link inverts. SE
# is connected here only when a scan enable net is given. The cluster
# connects it later instead, after its port buffers.
proc stitch_scan_chains {block path {scan_enable NULL}} {
  set scan_flops {}
  set tails {}
  set out_port {}
  set chains [open $path]
  while {[gets $chains line] >= 0} {
    if {[regexp {^chain (\d+) \S+ (\S+) (\S+) \d+$} $line -> index in_port next_out_port]} {
      if {$out_port ne ""} {
        lappend tails $out_port $link
      }
      set out_port $next_out_port
      set link [port_net $block $in_port]
      set position 0
      continue
    }
    set name [string map {\[ \\\[ \] \\\]} [string trim $line]]
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "scan flop $name not found"
    }
    [$flop findITerm SI] connect $link
    if {$scan_enable ne "NULL"} {
      [$flop findITerm SE] connect $scan_enable
    }
    lappend scan_flops $flop
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_${index}_$position"]
      [$flop findITerm QN] connect $link
    }
    incr position
  }
  lappend tails $out_port $link
  close $chains

  # A buffer from each chain's last flop replaces the tie that held its
  # output port low.
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  foreach {port link} $tails {
    set net [port_net $block $port]
    drop_drivers $net
    regexp {\[(\d+)\]} $port -> index
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $net
    set pin [[$block findBTerm $port] getBBox]
    $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  }
  return $scan_flops
}
