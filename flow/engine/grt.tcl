set from_db cts.odb
set corners {SS FF}
source [file dirname [info script]]/setup.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
set_max_fanout 24 [get_ports scan_en]
file mkdir $build/reports

# MACRO PIN EDGES
# The wavefront memories' supply stripes on M4 start 48 nm inside their pin
# edge. Where the router lands a via from M5 on a pin, its M4 patch reaches
# into a stripe, so M5 is blocked along that edge and the pins are reached on
# M4 from outside.
set strip [expr {round(0.15 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set edge [$box xMin]
  if {[[[$inst findITerm rclk] getBBox] xMax] == [$box xMax]} {
    set edge [$box xMax]
  }
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M5] \
    [expr {$edge - $strip}] [$box yMin] [expr {$edge + $strip}] [$box yMax]
}

# GLOBAL ROUTE
# Routing stops here on overflow. The detailed router only starts on a
# global route without it.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design

# Since the second stream register set, flat timing of the top takes its worst
# setup path from inside the engine, from u_ctrl.end_word through 25 levels
# into the lanes' stream counts. Those paths alone are repaired here to 20 ps
# under the period, which the detailed routes have given back with about
# 6 ps more. A margin of 25 ps on every path did the same for 195 more cells.
set_max_delay 889 -from [get_cells -regexp {u_ctrl\.end_word.*}] \
  -to [get_cells -regexp {g_lane\[[0-3]\]\.u_lane\.u_fetch\.stream1?_left.*}]
repair_timing -setup -setup_margin 5
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/grt_wns.rpt
report_tns >> $build/reports/grt_wns.rpt
report_worst_slack -min >> $build/reports/grt_wns.rpt
report_tns -min >> $build/reports/grt_wns.rpt

# Detailed routing starts only from a global route that nearly meets timing.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < -15.0 || $hold < -5.0} {
  error [format "global route misses timing: setup %.1f ps, hold %.1f ps" $setup $hold]
}

write_db $build/grt.odb
