set from_db global.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/../revision_ties.tcl
source [file dirname [info script]]/../spares.tcl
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

# REVISION TIE CELLS
hold_revision_ties $block

# MACRO TIE CELLS
# Synthesis ties every constant pin to one cell, and repair_design would then
# give each register file's write-mask pin a tie cell of its own. Each macro
# gets one tie cell for each constant instead, beside the middle of the pins
# that it holds, and the cell and its net are held so that repairs do not
# split them again. A tie output has no timing arc and no load limit.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

set macro_ties 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      dict lappend tied [[$driver getInst] getMaster] $iterm
    }
  }
  set box [$inst getBBox]
  dict for {master iterms} $tied {
    set tie [odb::dbInst_create $block $master macro_tie$macro_ties]
    set net [odb::dbNet_create $block macro_tied$macro_ties]
    incr macro_ties
    [output_pin $tie] connect $net
    set xs {}
    set ys {}
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      set pin [$iterm getBBox]
      lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
      lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - [$master getWidth]}]
    } else {
      set x [$box xMax]
    }
    $tie setLocation $x [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $tie setPlacementStatus PLACED
    set_dont_touch [$tie getName]
    set_dont_touch [$net getName]
  }
}
puts "macro tie cells: $macro_ties"

# Synthesis ties left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match macro_tie* [$inst getName]]
      && ![$inst isDoNotTouch]} {
    set net [[output_pin $inst] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# SPARE CELLS
set spare_distance 38.0     ;# um
set spare_halo 1.08         ;# um
set spare_mix {nand2 NAND2x1_ASAP7_75t_L 2 nor2 NOR2x1_ASAP7_75t_L 2 inv INVx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1 aoi22 AOI22x1_ASAP7_75t_L 1 and2 AND2x2_ASAP7_75t_L 1 dff DFFHQNx1_ASAP7_75t_L 1
  xnor2 XNOR2xp5_ASAP7_75t_L 1 hold HB2xp67_ASAP7_75t_L 1}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_control {u_ctrl u_ring_stop u_loader u_origin}
set spare_modules 19        ;# at least
set spare_modules_cap 22    ;# 72% placed utilization
set spare_control_min 32    ;# registers in one square
set spare_clocks {core_clk core_clk ring_clk ring_clk}
place_spares $block
set revision_ties [revision_tie_pairs $block]

# REPAIR AND LEGALIZE
# A fanout limit here is what gives scan_en its buffer tree.
set_max_fanout 24 [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
pair_revision_ties $block $revision_ties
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
