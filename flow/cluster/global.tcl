set from_db 3_power.odb
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# SCAN FLOPS BY DOMAIN
# The layout's constraints put the core clock on the PLL output, so the core's
# flops behind the mux are found under core_clk. A scan flop that no clock
# reaches, or that two reach, would be left off the chains or listed twice.
set domains {}
foreach clock {core_clk fabric_clk ring_clk ref_clk} {
  foreach inst [get_cells -quiet [all_registers -clock $clock -edge_triggered]] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![string match SDFH* [[$db_inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domains $db_inst]} {
      error "[$db_inst getName] is clocked by [dict get $domains $db_inst] and $clock"
    }
    dict set domains $db_inst $clock
  }
}

set flops [open $build/scan_flops.tsv w]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domains $inst]} {
    error "scan flop [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  puts $flops [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [dict get $domains $inst] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $flops

write_db $build/3_global.odb
