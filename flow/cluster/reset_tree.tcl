set from_db place.odb
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# TREE SHAPE
set leaf_fanout 16
set leaf_span 40.0
set branch_fanout 8
set branch_span 80.0
set reach 60.0
set leaf_cell BUFx4_ASAP7_75t_L
set branch_cell BUFx8_ASAP7_75t_L
set root_cell BUFx12f_ASAP7_75t_L
set invert_cell INVx8_ASAP7_75t_L
set critical_slack 150.0

# A block's pin is taken where it lies on the block's edge, since the
# block's centre would put the tree's buffers over the engine and
# legalization would move them into the channels beside it.
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A tree that is already built counts its own cells as repeaters.
proc is_repeater {cell {built 0}} {
  return [expr {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]
    && ($built || ![[sta::sta_to_db_inst $cell] isDoNotTouch])}]
}

# Net of a cell's single output, or none
proc output_net {cell} {
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] != 1} {
    return ""
  }
  return [get_nets -quiet -of_objects $outputs]
}

# The reset network below one driver: the buffers and inverters that carry it
# unchanged, and the pins beyond them with their polarity (1 inverted).
proc trace_reset {root {built 0}} {
  set repeaters {}
  set nets {}
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net polarity
    set pending [lrange $pending 1 end]
    lappend nets $net
    if {[llength [get_ports -quiet -of_objects $net]]} {
      error "reset net [get_full_name $net] reaches a port"
    }
    if {!$built && [[sta::sta_to_db_net $net] isDoNotTouch]} {
      error "reset net [get_full_name $net] is dont_touch"
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_repeater $cell $built]} {
        lappend repeaters $cell
        set next [output_net $cell]
        if {$next ne ""} {
          lappend pending [list $next [expr {$polarity ^ [string match INV* [get_property $cell ref_name]]}]]
        }
      } else {
        lappend leaves [list $pin $polarity]
      }
    }
  }
  return [list $repeaters $nets $leaves]
}

# SYNCHRONIZER OUTPUTS
# Each reset_sync drives its reset from the test bypass gate. A gate whose
# every input is a reset net, such as the AND of a side's own reset and the
# far side's, starts a network of its own.
set roots {}
foreach cell [get_cells *u_bypass.u_select] {
  lappend roots [output_net $cell]
}
set networks [dict create]
set reset_nets [dict create]
set pending $roots
while {[llength $pending]} {
  foreach root $pending {
    set network [trace_reset $root]
    dict set networks [get_full_name $root] $network
    foreach net [lindex $network 1] {
      dict set reset_nets [get_full_name $net] 1
    }
  }
  set pending {}
  dict for {name network} $networks {
    foreach leaf [lindex $network 2] {
      set cell [get_cells -of_objects [lindex $leaf 0]]
      set next [output_net $cell]
      if {$next eq "" || [dict exists $networks [get_full_name $next]] || $next in $pending} {
        continue
      }
      set inside 1
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq "" || ![dict exists $reset_nets [get_full_name $net]]} {
          set inside 0
        }
      }
      if {$inside} {
        lappend pending $next
        lappend roots $next
      }
    }
  }
}

# CRITICAL PINS
# Pins that close to their bound get a buffer of their own beside the driver,
# whose net and repeaters stay open to repair, and the tree takes the rest.
estimate_parasitics -placement
set critical [dict create]
dict for {name network} $networks {
  foreach leaf [lindex $network 2] {
    set pin [lindex $leaf 0]
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $critical_slack} {
      dict set critical [get_full_name $pin] $slack
    }
  }
}

# Pins of other synchronizers and of the gates that start a network lead
# into a further tree, so they stay on the top level of their own.
set starts [dict create]
foreach root $roots {
  dict set starts [get_full_name [get_cells -of_objects [get_pins -of_objects $root -filter "direction == output"]]] 1
}
proc leads_on {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [expr {[dict exists $::starts $cell] || [regexp {_reset\.stage[12]} $cell]}]
}

# GROUPS
# Recursive halving across the wider side, until a group holds at most
# fanout units within the given half perimeter. Each unit is {pin x y}.
proc span_of {units} {
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc split_units {units fanout span} {
  if {![llength $units]} {
    return {}
  }
  lassign [span_of $units] x0 y0 x1 y1
  if {[llength $units] <= 1 || ([llength $units] <= $fanout && ($x1 - $x0) + ($y1 - $y0) <= $span)} {
    return [list $units]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -real -index $axis $units]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_units [lrange $sorted 0 $half-1] $fanout $span] \
    [split_units [lrange $sorted $half end] $fanout $span]]
}

# The member nearest the group's centre, whose place is known to be free
# of macros
proc group_site {units} {
  set x [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / [llength $units]}]
  set y [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 2}]] / [llength $units]}]
  set best {}
  foreach unit $units {
    set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lrange $unit 1 2]
      set best_distance $distance
    }
  }
  return $best
}

# One level: a buffer for each group of two or more units, which becomes a
# unit of the level above.
proc buffer_level {units fanout span cell stem} {
  set above {}
  set count 0
  foreach group [split_units $units $fanout $span] {
    if {[llength $group] == 1} {
      lappend above [lindex $group 0]
      continue
    }
    set site [group_site $group]
    set name ${stem}_$count
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap unit $group {lindex $unit 0}] \
      -location $site -buffer_name $name -net_name $name]
    lappend ::tree_cells $buffer
    lappend ::tree_nets [output_net $buffer]
    lappend above [list [get_pins -of_objects $buffer -filter "direction == input"] {*}$site]
    incr count
  }
  return $above
}

# Leaves, then branches until the top level fits one driver, then a root
# cell beside the driver unless the top level is a single small group. A
# level whose units lie too far apart to group is tried again wider.
proc build_tree {source driver_site leaves stem} {
  set units {}
  set direct {}
  foreach pin $leaves {
    set unit [list $pin {*}[pin_xy $pin]]
    if {[dict exists $::critical [get_full_name $pin]]} {
      continue
    }
    if {[leads_on $pin]} {
      lappend direct $unit
    } else {
      lappend units $unit
    }
  }
  set units [buffer_level $units $::leaf_fanout $::leaf_span $::leaf_cell ${stem}_leaf]
  set span $::branch_span
  set level 0
  while {[llength $units] > $::branch_fanout} {
    set count [llength $units]
    set units [buffer_level $units $::branch_fanout $span $::branch_cell ${stem}_branch$level]
    if {[llength $units] == $count} {
      set span [expr {2 * $span}]
    }
    incr level
  }
  set units [concat $units $direct]
  lassign [span_of [concat $units [list [list {} {*}$driver_site]]]] x0 y0 x1 y1
  if {[llength $units] > $::leaf_fanout || ($x1 - $x0) + ($y1 - $y0) > $::leaf_span} {
    set root [insert_buffer -buffer_cell $::root_cell -load_pins [lmap unit $units {lindex $unit 0}] \
      -location $driver_site -buffer_name ${stem}_root -net_name ${stem}_root]
    lappend ::tree_cells $root
    lappend ::tree_nets [output_net $root]
    incr level
  }
  return [expr {$level + 1}]
}

# REPEATERS
# A load further than reach from its driver gets a chain of buffers along
# the straight line between them, one every reach.
proc repeat_links {net stem {kept 1}} {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set count 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $pin] x1 y1
    while {abs($x1 - $x0) + abs($y1 - $y0) > $::reach} {
      set share [expr {$::reach / (abs($x1 - $x0) + abs($y1 - $y0))}]
      set x0 [expr {$x0 + $share * ($x1 - $x0)}]
      set y0 [expr {$y0 + $share * ($y1 - $y0)}]
      set name ${stem}_repeat_[incr ::repeat_count]
      set buffer [insert_buffer -buffer_cell $::branch_cell -load_pins [list $pin] \
        -location [list $x0 $y0] -buffer_name $name -net_name $name]
      if {$kept} {
        lappend ::tree_cells $buffer
        lappend ::tree_nets [output_net $buffer]
      }
      incr count
    }
  }
  return $count
}

# REBUILD
# Every buffer and inverter of a network is removed, with the repairs' ones,
# and its pins are hung on the driver or on one new inverter beside it. The
# tree then takes all but the critical pins.
set tree_cells {}
set tree_nets {}
set repeat_count 0
set out [open $reports/reset_tree.rpt w]
puts $out [format "%-66s %7s %5s %8s %7s %7s %6s" driver removed pins inverted buffers repeats levels]
foreach root $roots {
  lassign [dict get $networks [get_full_name $root]] repeaters nets leaves
  set driver [get_pins -of_objects $root -filter "direction == output"]
  set driver_site [pin_xy $driver]
  regsub -all {[^A-Za-z0-9]+} [get_full_name [get_cells -of_objects $driver]] _ stem
  set stem reset_tree_[string trim $stem _]

  foreach leaf $leaves {
    set pin [lindex $leaf 0]
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
  foreach cell $repeaters {
    delete_instance $cell
  }
  foreach net [lrange $nets 1 end] {
    delete_net $net
  }

  set positive {}
  set negative {}
  foreach leaf $leaves {
    if {[lindex $leaf 1]} {
      lappend negative [lindex $leaf 0]
    } else {
      lappend positive [lindex $leaf 0]
    }
  }
  foreach pin $positive {
    connect_pin $root $pin
  }
  set before [llength $tree_cells]
  set before_nets [llength $tree_nets]
  set levels 0
  if {[llength $positive]} {
    set levels [build_tree $root $driver_site $positive $stem]
  }
  if {[llength $negative]} {
    set inverted [make_net ${stem}_inverted]
    set inverter [make_instance ${stem}_invert $invert_cell]
    place_inst -name ${stem}_invert -location $driver_site
    connect_pin $root [get_pins -of_objects $inverter -filter "direction == input"]
    connect_pin $inverted [get_pins -of_objects $inverter -filter "direction == output"]
    lappend tree_cells $inverter
    foreach pin $negative {
      connect_pin $inverted $pin
    }
    set levels [expr {max($levels, [build_tree $inverted $driver_site $negative ${stem}_inverted] + 1)}]
  }
  set repeaters_added 0
  set sources [list $root]
  if {[llength $negative]} {
    lappend sources $inverted
  }
  foreach net [lrange $tree_nets $before_nets end] {
    incr repeaters_added [repeat_links $net $stem]
  }
  foreach net $sources {
    set pins {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[dict exists $critical [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      continue
    }
    set name ${stem}_critical
    set buffer [insert_buffer -buffer_cell $root_cell -load_pins $pins -location $driver_site \
      -buffer_name $name -net_name $name]
    incr repeaters_added [repeat_links [output_net $buffer] $stem 0]
  }
  puts $out [format "%-66s %7d %5d %8d %7d %7d %6d" [get_full_name [get_cells -of_objects $driver]] \
    [llength $repeaters] [llength $leaves] \
    [llength $negative] [expr {[llength $tree_cells] - $before}] $repeaters_added $levels]
}
puts $out "\ncritical pins, open to repair, setup slack at SS before the trees, ps"
dict for {name slack} $critical {
  puts $out [format "%-60s %8.1f" $name $slack]
}
close $out

# KEPT FROM REPAIR
# Later repairs see the trees as fixed. Their drivers stay free to be sized.
set_dont_touch $tree_cells
set_dont_touch $tree_nets

global_connect
detailed_placement
check_placement -verbose

write_db $build/reset_tree.odb
write_def $build/reset_tree.def

# TIMING
estimate_parasitics -placement
set out [open $reports/reset_tree.rpt a]
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
puts $out "\nlatest leaf behind each root at SS, ps"
foreach root $roots {
  set driver [get_pins -of_objects $root -filter "direction == output"]
  set start [pin_arrival $driver]
  set latest 0.0
  set latest_pin ""
  lassign [trace_reset $root 1] repeaters nets leaves
  foreach leaf $leaves {
    set arrival [pin_arrival [lindex $leaf 0]]
    if {$arrival - $start > $latest} {
      set latest [expr {$arrival - $start}]
      set latest_pin [get_full_name [lindex $leaf 0]]
    }
  }
  puts $out [format "%-66s %8.1f  %s" [get_full_name [get_cells -of_objects $driver]] $latest $latest_pin]
}
close $out
report_wns > $reports/reset_tree_wns.rpt
report_tns >> $reports/reset_tree_wns.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_nets $tree_nets]] -group_path_count 10 \
  -fields {slew cap fanout} > $reports/reset_tree_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/reset_tree_electrical.rpt
