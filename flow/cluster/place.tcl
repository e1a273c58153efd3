set from_db 3_global.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. engine scan_stitch.tcl]
source [file join [file dirname [info script]] .. revision_ties.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# SCAN STITCH
# Chains 32 to 39 are the top's own, in the order of scan_chains.txt.
set scan_flops [stitch_scan_chains $block $build/scan_chains.txt]
global_connect

# The shift-hold stage mends the chains' output hold in front of these
# buffers by name, so repair must not remove them behind the port buffers.
# That stage frees them again before it inserts.
set_dont_touch [get_cells scan_out_buffer_*]

# REVISION TIE CELLS
hold_revision_ties $block

# CORE CLOCK MUX
# The mux's nets stay as synthesized. A buffer between its gates would skew
# its two ref_clk inputs, which the shift mode's hold checks see, and the
# constraints time its clock-gating checks between ref_clk and core_clk,
# which are never on the mux together, so hold repair would pad its enables
# with a nanosecond of buffers.
set_dont_touch [get_nets [clock_mux_nets]]

# PORT BUFFERS
# Timing-driven global placement may already have put a buffer on a port's
# net, and buffer_ports passes such a port by, while the repairs below may
# take that buffer out again and leave the port on logic. Those buffers are
# removed first, so that every port gets a port buffer of its own.
set placement_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend placement_buffers $inst
    }
  }
}
if {[llength $placement_buffers]} {
  remove_buffers $placement_buffers
}
buffer_ports

# SCAN ENABLE
# The flops take scan_en from the port itself, beside its port buffer, so
# that a fanout limit on the port gives the enable a tree of buffers.
set scan_enable [port_net $block scan_en]
foreach flop $scan_flops {
  [$flop findITerm SE] connect $scan_enable
}
set_max_fanout 24 [get_ports scan_en]

# SPARE CELLS
set spare_distance 60.0     ;# um
set spare_halo 2.0          ;# um
set spare_mix {nand2 NAND2x2_ASAP7_75t_L 2 nor2 NOR2x2_ASAP7_75t_L 2 inv INVx2_ASAP7_75t_L 2
  buf BUFx4_ASAP7_75t_L 1 aoi22 AOI22x1_ASAP7_75t_L 1 and2 AND2x4_ASAP7_75t_L 1 dff DFFHQNx2_ASAP7_75t_L 2
  xnor2 XNOR2x1_ASAP7_75t_L 1 hold HB2xp67_ASAP7_75t_L 1}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_control {u_dispatcher u_ring_top u_clock_ctrl}
set spare_modules 18        ;# at least
set spare_control_min 64    ;# registers in one square
set spare_clocks {core_clk core_clk fabric_clk fabric_clk ring_clk ring_clk}
place_spares $block
add_clock_spare $block ref_clk ref_clk DFFHQNx2_ASAP7_75t_L
set revision_ties [revision_tie_pairs $block]

# REPAIR
estimate_parasitics -placement
repair_design

# The engines' scan outputs run the whole height of the backtrace row to the
# south edge, so setup is repaired here already. Pins and logic stay as
# synthesized for the equivalence check.
repair_timing -setup -skip_pin_swap
report_design_area

# DETAILED PLACEMENT
detailed_placement
pair_revision_ties $block $revision_ties
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def

# TIMING
estimate_parasitics -placement
report_wns > $reports/place_wns.rpt
report_tns >> $reports/place_wns.rpt
report_wns -min >> $reports/place_wns.rpt
report_tns -min >> $reports/place_wns.rpt
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only >> $reports/place_wns.rpt
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_wns
report_tns

# CONGESTION
# A global route gives the overflow near the macros. It is not saved.
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
