# Nets over a slew, capacitance or fanout limit
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# Limits where one is broken, setup at SS and hold at both corners, then
# legalization. On the global routes a design repair of a layout that met
# every limit still buffered about 7,600 nets that cross the backtrace
# macros or feed a block, for edge rates that no Liberty or SDC limit asks
# for, and setup and hold repair then paid for those buffers as well.
# Setup repair leaves out its last gasp (higher prices for near misses and
# changes to the clock tree), so that the tree stays as the tree stage and
# the chain 38 delay left it. A run with it differed by one hold cell.
proc repair_and_legalize {hold_margin} {
  if {[limit_violations]} {
    repair_design
  }
  repair_timing -setup -skip_pin_swap -skip_last_gasp
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $::hold_delay_cells
  detailed_placement
}

# Buffers go one at a time in front of load_pin until the object meets the
# target, and each is kept from later repairs. Each buffer is named after
# stem, and with numbered set carries its count as well.
proc mend_hold {out object load_pin stem target limit {numbered 0} {cell BUFx2_ASAP7_75t_L}} {
  set before [get_property $object slack_min]
  set count 0
  while {[get_property $object slack_min] < $target && $count < $limit} {
    set name $stem[expr {$numbered ? "_$count" : ""}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $load_pin] \
      -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr count
  }
  puts $out [format "%-28s %8.1f %8.1f %d" [get_full_name $object] $before [get_property $object slack_min] $count]
}
