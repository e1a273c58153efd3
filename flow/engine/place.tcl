set from_db global.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_stitch.tcl
read_sdc $::env(ENGINE_SDC)

# SCAN STITCH
set scan_enable [port_net $block scan_en]
stitch_scan_chains $block $build/scan_chains.txt $scan_enable

# INPUT BUFFERS
# An input that switches and meets logic, not a flop, gets a buffer of its
# own at the port. The buffers are held so that repairs keep them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {core_clk ring_clk scan_en test_mode}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|SDFH|DFF|ICG)} [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name input_buffer -net_name input_buffered]
  set_dont_touch [get_name $buffer]
}

# REPAIR AND LEGALIZE
# A fanout limit here is what gives scan_en its buffer tree.
set_max_fanout 24 [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# The scan_out buffers were made by hand, so they join the supply rules here
global_connect

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

# CONGESTION ESTIMATE
file mkdir $build/reports
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
