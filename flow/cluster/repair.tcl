# Setup at SS and hold at both corners, then legalization
proc repair_and_legalize {hold_margin} {
  repair_design
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
}
