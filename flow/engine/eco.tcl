set from_db start.odb
set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_stitch.tcl
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
set_max_fanout 24 [get_ports scan_en]
file mkdir $build/reports $build/final
set released_chains $::env(ENGINE_RELEASED_CHAINS)
set patch_path $::env(ENGINE_ECO_PATCH)

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name is not in the database"
  }
  return $inst
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc supply_pin {iterm} {
  return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

proc is_fill {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# Pins of each net, with the places of their cells, so that a net whose pins
# changed or moved is found again after the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [$wire getLength]
}

# RELEASED STATE
set released_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set released_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getPlacementStatus]]
  }
}
set released_pins [dict create]
set released_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set released_pins [$net getName] [net_pins $net]
  dict set released_wires [$net getName] [wire_shape $net]
}

# FILL
remove_fillers
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# NETS OF THE PATCH
set new_nets [dict create]
set tie_count 0
set tie_masters {one {TIEHIx1_ASAP7_75t_L H} zero {TIELOx1_ASAP7_75t_L L}}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A port that feeds a held input buffer is read behind the buffer, as the
# rest of the logic reads it.
proc port_source {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the database"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match input_buffer* [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc resolve {reference} {
  global new_nets tie_count tie_masters
  set block [ord::get_db_block]
  set kind [lindex [split $reference :] 0]
  set rest [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      if {![dict exists $new_nets $rest]} {
        dict set new_nets $rest [odb::dbNet_create $block $rest]
      }
      return [dict get $new_nets $rest]
    }
    db {
      set net [$block findNet $rest]
      if {$net eq "NULL"} {
        error "net $rest is not in the database"
      }
      return $net
    }
    port {
      return [port_source $rest]
    }
    const {
      lassign [dict get $tie_masters $rest] master pin
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$tie_count]
      set net [odb::dbNet_create $block eco_tie_net_$tie_count]
      incr tie_count
      [$tie findITerm $pin] connect $net
      return $net
    }
    register - gate - macro {
      set pin [lindex [split $rest :] end]
      set name [string range $rest 0 end-[expr {[string length $pin] + 1}]]
      return [output_net [[find_inst $name] findITerm $pin] [db_name $name]_$pin]
    }
  }
  error "cannot read net reference $reference"
}

proc patch_fields {line} {
  set fields [split $line \t]
  set pins {}
  foreach field [lrange $fields 3 end] {
    if {[regexp {^([^=]+)=(.+)$} $field -> pin reference]} {
      lappend pins $pin $reference
    }
  }
  return [list $fields $pins]
}

set lines {}
set file [open $patch_path]
while {[gets $file line] >= 0} {
  if {$line ne ""} {
    lappend lines $line
  }
}
close $file

# NEW REGISTERS
# Synthesis flops become the flow's scan flops, as at the floorplan, unless
# they are first synchronizer stages.
set new_cells {}
set new_names [dict create]
set new_registers {}
foreach line $lines {
  lassign [patch_fields $line] fields pins
  if {[lindex $fields 0] ne "register"} {
    continue
  }
  lassign $fields - name master clock
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt] && ![regexp {\.stage1\M} $name]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  output_net [$flop findITerm QN] [db_name $name]_QN
  lappend new_cells $flop
  dict set new_names [$flop getName] 1
  lappend new_registers [list $flop $clock $pins]
}

# NEW LOGIC
set cell_lines {}
foreach line $lines {
  lassign [patch_fields $line] fields pins
  if {[lindex $fields 0] eq "cell"} {
    lassign $fields - name master
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
      error "cannot create $name of $master"
    }
    lappend new_cells $cell
    dict set new_names $name 1
    lappend cell_lines [list $cell $pins]
  }
}
foreach entry [concat $cell_lines [lmap register $new_registers {list [lindex $register 0] [lindex $register 2]}]] {
  lassign $entry cell pins
  foreach {pin reference} $pins {
    [$cell findITerm $pin] connect [resolve $reference]
  }
}

# ENDPOINTS
set endpoints 0
set dropped_nets {}
foreach line $lines {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "connect"} {
    continue
  }
  lassign $fields - kind name pin reference
  set net [resolve $reference]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    lappend dropped_nets [[$bterm getNet] getName]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend dropped_nets [[$iterm getNet] getName]
    }
    $iterm disconnect
    $iterm connect $net
  }
  incr endpoints
}
puts "eco: [llength $new_cells] cells created, $endpoints endpoints connected"

# SCAN CHAINS
set chains [read_scan_chains $released_chains]

proc chain_of {chains name} {
  set index 0
  foreach chain $chains {
    set position [lsearch -exact [lindex $chain 1] $name]
    if {$position >= 0} {
      return [list $index $position]
    }
    incr index
  }
  return {}
}

# Removed registers leave their chain: what their scan output fed takes
# their scan input instead.
set removed 0
foreach line $lines {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "remove"} {
    continue
  }
  set name [lindex $fields 1]
  set flop [find_inst $name]
  set place [chain_of $chains $name]
  if {$place ne ""} {
    lassign $place index position
    lassign [lindex $chains $index] header names
    set scan_in [[$flop findITerm SI] getNet]
    if {$position == [llength $names] - 1} {
      set sink [[find_inst scan_out_buffer_[lindex $header 1]] findITerm A]
    } else {
      set sink [[find_inst [lindex $names [expr {$position + 1}]]] findITerm SI]
    }
    lappend dropped_nets [[$sink getNet] getName]
    $sink disconnect
    $sink connect $scan_in
    set names [lreplace $names $position $position]
    lset chains $index [list "[join [lrange $header 0 end-1] { }] [llength $names]" $names]
  }
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && ![supply_pin $iterm]} {
      lappend dropped_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $flop
  incr removed
}

# DEAD LOGIC
# Cells that drive nothing go, again and again, but never flops, clock gates,
# macros, taps or cells on a clock net.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG|TAPCELL|FILLER)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [supply_pin $iterm]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return [expr {$outputs > 0}]
}

# Drivers of a net, by name, and the net itself once nothing is left on it
proc net_drivers {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    return {}
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  return $drivers
}

set swept 0
set candidates {}
foreach name [lsort -unique $dropped_nets] {
  lappend candidates {*}[net_drivers $name]
}
while {[llength $candidates] > 0} {
  set next_nets {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![sweepable $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![supply_pin $iterm]} {
        lappend next_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  set candidates {}
  foreach name [lsort -unique $next_nets] {
    lappend candidates {*}[net_drivers $name]
  }
}
puts "eco: $swept dead cells removed, $removed registers removed"

# FIRST PLACES
# Each new cell starts between the drivers of its inputs and the loads of its
# outputs, taken again as its neighbours find their places. A released net
# that a new cell reads counts by its driver alone, because its other loads
# may lie in any lane.
proc pin_places {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [supply_pin $iterm] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
        lassign [centre [$other_inst getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [centre [$bterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}

for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    lassign [pin_places $inst] xs ys
    if {[llength $xs] == 0} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  if {[string match eco_tie_* [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
    lassign [pin_places $inst] xs ys
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    dict set new_names [$inst getName] 1
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

# CLOCKS OF NEW REGISTERS
# A new flop takes the leaf net of the nearest register behind the same port
# or clock gate, so the tree gains only a sink.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return port:[[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {_clone\d+$} [$inst getName] {} name
      return gate:[string map {\\ {}} $name]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set registers_by_root [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ASYNC)} $master] && ![dict exists $new_names [$inst getName]]} {
    dict lappend registers_by_root [clock_root [$inst findITerm CLK]] $inst
  }
}

# The port at the root of a clock, through clock gates
proc clock_domain {iterm} {
  while 1 {
    set root [clock_root $iterm]
    if {![string match gate:* $root]} {
      return [string range $root 5 end]
    }
    set iterm [[find_inst [string range $root 5 end]] findITerm CLK]
  }
}

proc nearest {inst others} {
  lassign [centre [$inst getBBox]] x y
  set best NULL
  foreach other $others {
    lassign [centre [$other getBBox]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# A new scan flop joins the chain of its clock just ahead of the nearest
# flop of that chain, which then takes its scan input from the new one.
set chained 0
foreach register $new_registers {
  lassign $register flop clock
  set clock [string map {\\ {}} $clock]
  if {![dict exists $registers_by_root $clock]} {
    error "no register is clocked from $clock"
  }
  set neighbour [nearest $flop [dict get $registers_by_root $clock]]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  if {![string match SDF* [[$flop getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$flop findITerm CLK]]
  set members {}
  foreach chain $chains {
    if {[lindex $chain 0 2] eq $domain} {
      foreach name [lindex $chain 1] {
        lappend members [find_inst $name]
      }
    }
  }
  set next [nearest $flop $members]
  set name [string map {\\ {}} [$next getName]]
  lassign [chain_of $chains $name] index position
  set next_si [$next findITerm SI]
  [$flop findITerm SI] connect [$next_si getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  $next_si disconnect
  $next_si connect [[$flop findITerm QN] getNet]
  lassign [lindex $chains $index] header names
  set names [linsert $names $position [string map {\\ {}} [$flop getName]]]
  lset chains $index [list "[join [lrange $header 0 end-1] { }] [llength $names]" $names]
  incr chained
}
puts "eco: $chained new scan flops chained"

set file [open $build/scan_chains_tree.txt w]
foreach chain $chains {
  lassign $chain header names
  puts $file $header
  foreach name $names {
    puts $file "  $name"
  }
}
close $file
check_scan_links $block $build/scan_chains_tree.txt

# PLACEMENT
# Only new and resized cells move. The rest are locked while the placer runs
# and take back their own status after.
proc hold_placement {moving} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $held
}

proc release_placement {held} {
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}

global_connect
set held [hold_placement $new_names]
detailed_placement
release_placement $held
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

proc slack_line {label} {
  return [format "%s setup %.1f hold %.1f" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

estimate_parasitics -global_routing
set repair_report [open $build/reports/eco_repair.rpt w]
puts $repair_report [slack_line "global route before repair"]

# TIMING REPAIR
# Repairs may change the new logic, and the released nets that gained loads
# with their drivers. Every released cell stays locked in place, which the
# repair reads as fixed, so it buffers those nets rather than sizing their
# drivers. Left free to move, sizing and repair moved 139 released cells.
# The rest of the block is held with dont_touch.
set gained [dict create]
set free_cells $new_names
foreach net [$block getNets] {
  if {[$net isSpecial] || ![dict exists $released_pins [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      dict set gained [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set free_cells [[$driver getInst] getName] 1
      }
      break
    }
  }
}
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $new_nets $name] || [dict exists $gained $name]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $new_names [[$driver getInst] getName]]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

global_route -start_incremental
set held [hold_placement $new_names]
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_delay_cells
release_placement $held

foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Cells that the repairs added or changed are placed as new ones.
set moving [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_names $name] || ![dict exists $released_cells $name] ||
      [lindex [dict get $released_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set moving $name 1
  }
}
set held [hold_placement $moving]
detailed_placement
release_placement $held
check_placement
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
estimate_parasitics -global_routing
set grt_setup [sta::worst_slack -max]
set grt_hold [sta::worst_slack -min]
puts $repair_report [slack_line "global route after repair"]
close $repair_report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $build/reports/eco_grt_paths.rpt

# ROUTING
# The incremental global route has already cut the wires of the nets that it
# updated. Any other net whose pins changed or moved loses its wires here.
set destroyed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $released_pins $name] || [dict get $released_pins $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed"

# The router can stop on a pin without access on a net that the patch did
# not touch. Those nets lose their wires too, and it runs again. A call that
# ends with markers left is followed by another, which goes on from its wires.
proc route_markers {path} {
  if {![file exists $path]} {
    error "no marker report $path"
  }
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set markers -1
for {set attempt 0} {$attempt < 4} {incr attempt} {
  if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: detailed route stopped: $message"
    foreach {- inst_name} [regexp -all -inline {(?:pin|instance|inst) ([^\s/]+)/} $message] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    continue
  }
  set markers [route_markers $build/reports/eco_drc.rpt]
  puts "eco: detailed route call [expr {$attempt + 1}] left $markers markers"
  if {$markers == 0} {
    break
  }
}
if {$markers != 0} {
  write_db $build/route_failed.odb
  error "detailed route left $markers markers, see $build/reports/eco_drc.rpt"
}
write_db $build/route.odb

# FIGURES
set added 0
set resized 0
set moved 0
set kept_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_cells $name]} {
    incr added
    continue
  }
  dict set kept_names $name 1
  lassign [dict get $released_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  if {$x != $new_x || $y != $new_y} {
    incr moved
  }
}
set removed_cells [expr {[dict size $released_cells] - [dict size $kept_names]}]

# FROZEN EXCEPTIONS
# Sign-off's frozen check names each released cell that is gone and each new
# clock sink. They are listed with their reasons, in TOML's literal strings
# because database names may hold backslashes.
set except [open $build/reports/frozen_except.toml w]
puts $except "# Generated by flow/engine/eco.tcl from the patches in eco/; make frozen-except-engine-eco copies it."
puts $except "\[frozen\]"
puts $except "except = \["
foreach name [lsort [dict keys $released_cells]] {
  if {![dict exists $kept_names $name]} {
    puts $except "  '$name',  # removed: logic of a changed cone that nothing reads any more"
  }
}
foreach register $new_registers {
  puts $except "  '[[lindex $register 0] getName]',  # new register, a new sink of the clock tree"
}
puts $except "\]"
close $except

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $released_wires $name] || [dict get $released_wires $name] ne [wire_shape $net]} {
    incr rerouted
  }
}
set report [open $build/reports/eco.rpt w]
foreach {label value} [list cells_added $added cells_removed $removed_cells cells_resized $resized \
  cells_moved $moved nets_rerouted $rerouted wires_removed $destroyed new_registers [llength $new_registers] \
  removed_registers $removed scan_flops_chained $chained dead_cells_swept $swept route_markers $markers \
  nets_gaining_loads [dict size $gained] grt_setup_ps [format %.1f $grt_setup] grt_hold_ps [format %.1f $grt_hold]] {
  puts $report "$label $value"
  puts "eco: $label $value"
}
close $report

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# DATABASE AND NETLIST
write_db $build/final/wfa_engine.odb
write_def $build/final/wfa_engine.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final/wfa_engine.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build/final/wfa_engine_$corner.spef
}
