set from_db route.odb
set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../routed_eco.tcl
set ::clock_tree_built 1
set reports $build/reports
file mkdir $reports

# TIMING AS ROUTED
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/route_hold_$corner.spef
  read_spef -corner $corner $build/route_hold_$corner.spef
}
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# FAST PATHS
# The repair on the global routes leaves every register input 10 ps of hold
# at FF, and extraction takes up to 5 ps of that back where the estimate
# priced a port wire high (scan_in[7] into u_node.second_local: 5.5 fF
# estimated, 3.0 fF extracted, 7.3 ps as routed). Every register input under
# 11 ps at FF as routed therefore gets one buffer, which adds 9 to 13 ps.
# Inputs with under 100 ps of setup at SS are left, and listed.
set hold_target 11.0
set setup_floor 100.0
set fast_endpoints [dict create]
foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_target] {
  set pin [get_property $path_end endpoint]
  if {![get_property [get_cells -of_objects $pin] is_sequential]} {
    continue
  }
  dict set fast_endpoints [get_full_name $pin] [get_property $path_end slack]
}

set out [open $reports/route_hold.rpt w]
puts $out [format "%-56s %8s %8s %s" endpoint hold setup action]
set locked [lock_placed_cells $block]
global_route -start_incremental
dict for {name slack} $fast_endpoints {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set setup [get_property $pin slack_max]
  if {$setup < $setup_floor} {
    puts $out [format "%-56s %8.1f %8.1f left" $name $slack $setup]
    continue
  }
  regsub -all {[^A-Za-z0-9]+} $name _ stem
  set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
    -buffer_name route_hold_$stem -net_name route_hold_$stem]
  puts $out [format "%-56s %8.1f %8.1f buffered" $name $slack $setup]
}
close $out

# LEGALIZE AND ROUTE
# Only the new buffers move. The nets they split lose their wires, so that
# both halves are routed again.
detailed_placement
release_cells $locked
unroute_buffered_nets $block route_hold_*
global_route -end_incremental -congestion_report_file $reports/route_hold_congestion.rpt
detailed_route -output_drc $reports/route_hold_drc.rpt -verbose 1

write_db $build/route_hold.odb
