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

# RE-ORDER ON THE CLOCK TREE
set scan_reorder_script [file normalize [file join [file dirname [info script]] .. scripts scan_reorder.py]]

# Chains as {header names} pairs, with the names as the chains file has them
proc read_scan_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "chain *" $line]} {
      if {[info exists header]} {
        lappend chains [list $header $names]
      }
      set header $line
      set names {}
    } elseif {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  lappend chains [list $header $names]
  close $file
  return $chains
}

# First and last flop of each chain, as a dict of chain number to a list
proc chain_ends {path} {
  set ends [dict create]
  foreach chain [read_scan_chains $path] {
    lassign $chain header names
    dict set ends [lindex $header 1] [list [lindex $names 0] [lindex $names end]]
  }
  return $ends
}

proc scan_flop {block name} {
  set flop [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$flop eq "NULL"} {
    error "scan flop $name not found"
  }
  return $flop
}

# Name of the cell that drives a pin's net, or of the net when a port drives it
proc pin_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# The flop whose QN reaches a scan input over buffers and inverters, or NULL
proc scan_launch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Buffers and inverters left feeding nothing are removed with their nets.
# Flops and held cells stay.
proc drop_scan_branch {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Orders the flops of each chain again once the clock tree stands, so that
# most links join flops on one leaf buffer and stay short, and links them in
# that order. The flops of each chain and its two end flops stay as they
# were. The new order goes to out_path.
proc reorder_scan_chains {block path out_path} {
  set sinks_path [file rootname $out_path]_sinks.tsv
  set sinks [open $sinks_path w]
  foreach chain [read_scan_chains $path] {
    foreach name [lindex $chain 1] {
      set flop [scan_flop $block $name]
      set clock [$flop findITerm CLK]
      set leaf [pin_driver $clock]
      set parent ""
      set leaf_inst [$block findInst $leaf]
      if {$leaf_inst ne "NULL"} {
        foreach pin {A CLK} {
          set input [$leaf_inst findITerm $pin]
          if {$input ne "NULL"} {
            set parent [pin_driver $input]
            break
          }
        }
      }
      set box [$flop getBBox]
      puts $sinks [format "%s\t%s\t%s\t%.3f\t%.3f" $name $leaf $parent \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
  }
  close $sinks
  puts [exec python3 $::scan_reorder_script $path $sinks_path $out_path]

  # Every new link is made before the old branches go, because a flop whose
  # QN fed only a scan input would otherwise lose its last load.
  set old_nets {}
  set changed 0
  foreach chain [read_scan_chains $out_path] {
    set launch ""
    foreach name [lindex $chain 1] {
      set flop [scan_flop $block $name]
      if {$launch ne ""} {
        set si [$flop findITerm SI]
        if {[scan_launch $si] ne $launch} {
          lappend old_nets [[$si getNet] getName]
          $si disconnect
          $si connect [[$launch findITerm QN] getNet]
          incr changed
        }
      }
      set launch $flop
    }
  }
  set cells [llength [$block getInsts]]
  # A branch can hang from another, so the nets are found again by name.
  foreach name [lsort -unique $old_nets] {
    drop_scan_branch [$block findNet $name]
  }
  puts [format "scan links changed %d, cells removed with old links %d" $changed \
    [expr {$cells - [llength [$block getInsts]]}]]
  check_scan_links $block $out_path
}

# Each flop's scan input must reach back to the flop before it in the file
proc check_scan_links {block path} {
  foreach chain [read_scan_chains $path] {
    set launch ""
    foreach name [lindex $chain 1] {
      set flop [scan_flop $block $name]
      if {$launch ne "" && [scan_launch [$flop findITerm SI]] ne $launch} {
        error "scan flop $name is not linked to [$launch getName] as $path orders it"
      }
      set launch $flop
    }
  }
}
