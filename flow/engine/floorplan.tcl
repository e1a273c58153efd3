source [file dirname [info script]]/setup.tcl

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# MACROS BY WRAPPER
# Each kit memory is the u_macro of an rf_64x64 or rf_128x64 wrapper, and a
# sequence memory's wrapper lies under its lane.
set sequence_macros {}
set wavefront_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(.*)\.u_macro$} $name -> wrapper]} {
    continue
  }
  if {$master eq "fakeregfile_64x64"} {
    if {![regexp {lane\D{0,3}(\d)} $wrapper -> lane]} {
      error "sequence memory $wrapper names no lane"
    }
    dict lappend sequence_macros $lane $name
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend wavefront_macros $name
  }
}
if {[dict size $sequence_macros] != 4 || [llength $wavefront_macros] != 4} {
  error "expected 4 lanes of sequence memories and 4 wavefront memories"
}
dict for {lane names} $sequence_macros {
  if {[llength $names] != 4} {
    error "lane $lane has [llength $names] sequence memories"
  }
}

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

set site_width 0.054
set row_height 0.27
set track_y 0.048
set halo 1.08
set core_margin 1.08

set sequence_width 8.36
# Stacked memories keep the 72 nm that M4 needs beside their full-width
# obstructions, on a whole number of M4 tracks.
set sequence_pitch [snap_up [expr {28.0 + 0.072}] $track_y]
set column_height [expr {3 * $sequence_pitch + 28.0}]
set wavefront_width 8.36
set wavefront_height 33.6
set block_height [expr {2 * $wavefront_height}]

# Halo area is counted as the union of each group's halo box, clipped to the
# core, because stacked and abutted macros share their halos.
set outer_blocked [expr {($sequence_width + $halo) * ($column_height + $halo)}]
set inner_blocked [expr {($sequence_width + 2 * $halo) * ($column_height + $halo)}]
set wavefront_blocked [expr {(2 * $wavefront_width + 2 * $halo) * ($block_height + $halo)}]
set blocked [expr {2 * $outer_blocked + 2 * $inner_blocked + $wavefront_blocked}]

# The die is the outline fixed at RTL freeze (56% of the free core area for
# the netlist of that time). A later netlist keeps it, and its utilization is
# only reported, so that the cluster's floorplan does not move.
set die_width 90.126
set die_height 117.72
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set min_band 2.0
set min_rows 14.0
set min_height [expr {$column_height + $halo + $min_band}]
set min_width [expr {2 * (2 * $sequence_width + 3 * $halo) + 2 * $wavefront_width + 2 * ($min_rows + $halo + 0.25)}]
if {$core_height < $min_height || $core_width < $min_width} {
  error "core $core_width x $core_height um is below the macro columns' $min_width x $min_height um"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set free_area [expr {$core_width * $core_height - $blocked}]
set report [open $build/floorplan_size.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "free_area_um2 %.1f" $free_area]
puts $report [format "utilization %.4f" [expr {$cell_area / $free_area}]]
close $report

# SEQUENCE MEMORY COLUMNS
# Columns sit against the north edge of the core, lanes 0 and 1 on the west,
# 2 and 3 on the east, outer columns flush with the core edge. Every column
# faces its pins inward. The gap between the two columns of a side is their
# two halos and holds no rows, so the outer column's pins rise there to M5
# and cross the inner column on M6.
set column_step [expr {$sequence_width + 2 * $halo}]
set column_x [dict create \
  0 $core_left \
  1 [expr {$core_left + $column_step}] \
  2 [expr {$core_right - $column_step - $sequence_width}] \
  3 [expr {$core_right - $sequence_width}]]
set column_orient {0 MY 1 MY 2 R0 3 R0}
set top_y [snap_down [expr {$core_top - 28.0}] $track_y]

dict for {lane names} $sequence_macros {
  set y $top_y
  foreach name [lsort $names] {
    place_macro -macro_name $name -exact \
      -location [list [dict get $column_x $lane] $y] \
      -orientation [dict get $column_orient $lane]
    set y [expr {$y - $sequence_pitch}]
  }
}

# WAVEFRONT MEMORIES
# Two back-to-back pairs stacked at the centre of the north edge, west
# members facing lanes 0 and 1, east members facing lanes 2 and 3.
set centre_x [snap_down [expr {($core_left + $core_right) / 2.0}] $site_width]
set y [snap_down [expr {$core_top - $wavefront_height}] $track_y]
set slot 0
foreach name [lsort $wavefront_macros] {
  if {$slot % 2 == 0} {
    place_macro -macro_name $name -exact -location [list [expr {$centre_x - $wavefront_width}] $y] -orientation R0
  } else {
    place_macro -macro_name $name -exact -location [list $centre_x $y] -orientation MY
    set y [expr {$y - $wavefront_height}]
  }
  incr slot
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl
read_sdc $::env(ENGINE_SDC)

# TAPS AND ROWS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $min_rows

# POWER GRID
source [file dirname [info script]]/grid.tcl

# PINS
source [file dirname [info script]]/pins.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
