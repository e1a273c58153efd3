set check_name view_timing
source [file join [file dirname [info script]] check_setup.tcl]

set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set top [setting VIEW_TOP dungun_cluster]
set corner [setting VIEW_CORNER SS]
set liberty [setting VIEW_LIB build/handoff/$top/${top}_$corner.lib]
set netlist [setting VIEW_NETLIST build/cluster/final/dungun_cluster.v]
set spef [setting VIEW_SPEF build/cluster/final/dungun_cluster_$corner.spef]
set sdc [setting VIEW_SDC build/cluster/views/views_$corner.sdc]
set block [setting VIEW_BLOCK ""]
set block_netlist [setting VIEW_BLOCK_NETLIST ""]
set block_spef [setting VIEW_BLOCK_SPEF ""]
set default_macros "$platform/lib/NLDM/fakeram7_256x256.lib views/pll/pll_$corner.lib"
set macros [setting VIEW_MACRO_LIBS $default_macros]
set ports [setting VIEW_PORTS "job_valid fabric_clk res_valid fabric_clk ring_in_valid ring_clk ring_out_valid ring_clk"]
set bounded [setting VIEW_BOUNDED ""]
set limit [setting VIEW_LIMIT 10]
set out [setting VIEW_OUT build/view_timing/$top]
file mkdir $out

# DRIVER
# The flat design and the view are timed in sessions of their own, with the
# same clocks, loads and zero port delays, and their figures compared.
if {![info exists ::env(VIEW_PHASE)]} {
  foreach file [concat $liberty $netlist $spef $sdc $macros $block_netlist $block_spef] {
    if {![file exists $file]} {
      cannot_run "$file is missing"
    }
  }
  foreach phase {flat view} {
    set ::env(VIEW_PHASE) $phase
    set log [file join $out ${corner}_$phase.log]
    set table [file join $out ${corner}_$phase.tsv]
    file delete $table
    catch {exec [setting VIEW_TIMING_EXE sta] -no_splash -threads $::sta_threads -exit [info script] > $log 2>@1}
    if {![file exists $table]} {
      cannot_run "the $phase session at $corner wrote no figures, see $log"
    }
  }
  unset ::env(VIEW_PHASE)

  foreach phase {flat view} {
    set channel [open [file join $out ${corner}_$phase.tsv]]
    foreach line [split [string trim [read $channel]] \n] {
      lassign [split $line \t] port figure value
      dict set figures $phase "$port $figure" $value
    }
    close $channel
  }
  set misses 0
  set compared 0
  foreach {name clock} $bounded {
    if {![dict exists $figures flat "$name bound"]} {
      puts "view_timing: MISS $top $corner $name: flat timing has no bound from it to $clock"
      incr misses
    }
  }
  dict for {key flat} [dict get $figures flat] {
    if {$key eq "" || [lindex $key 1] eq "period"} {
      continue
    }
    if {[lindex $key 1] eq "bound"} {
      puts [format "view_timing: ok   %s %s %s: flat %.1f ps, left out of the view, checked in the hand-off SDC" $top $corner $key $flat]
      continue
    }
    incr compared
    if {![dict exists $figures view $key]} {
      puts "view_timing: MISS $top $corner $key: flat [format %.1f $flat] ps, none in the view"
      incr misses
      continue
    }
    set view [dict get $figures view $key]
    set gap [expr {$view - $flat}]
    set mark [expr {abs($gap) > $limit ? "MISS" : "ok"}]
    puts [format "view_timing: %-4s %s %s %s: flat %.1f ps, view %.1f ps, %+.1f ps" $mark $top $corner $key $flat $view $gap]
    if {$mark eq "MISS"} {
      incr misses
    }
  }
  if {$compared == 0} {
    cannot_run "no figure was measured at $corner"
  }
  if {$misses} {
    puts "view_timing: FAIL $top $corner: $misses of $compared figures beyond $limit ps of flat timing ($liberty)"
    exit 1
  }
  puts "view_timing: PASS $top $corner: $compared figures within $limit ps of flat timing ($liberty)"
  exit 0
}

# MEASUREMENT
# Clock uncertainty is left out, so that each figure is the view's own:
# setup at an input, and late and early clock-to-output at an output, all
# from the ideal clock edge at the port. Only paths of the port's own clock
# count, since a bound from another clock has its own group and slack.
proc measure {ports table {bounded {}}} {
  set_clock_uncertainty 0 [all_clocks]
  set channel [open $table w]
  foreach {name clock} $ports {
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    puts $channel "$clock\tperiod\t$period"
    if {[dict exists $bounded $name]} {
      # Flat timing takes the bound that ends inside the block over the port's own check,
      # and the view leaves the bound out. The flat setup figure is therefore rebuilt from
      # the bounded path (port to check, the check's margin, less the capture clock's
      # latency), which is what the view's arc holds.
      set path [lindex [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max] 0]
      if {$path ne "" && [$path is_path_delay]} {
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set inside [expr {[sta::time_sta_ui [$path data_arrival_time]] - $start}]
        puts $channel "$name\tsetup\t[expr {$inside + [sta::time_sta_ui [$path margin]] - [sta::time_sta_ui [$path target_clk_delay]]}]"
        puts $channel "$name\tbound\t[sta::time_sta_ui [expr {[$path data_required_time] + [$path margin]}]]"
      }
    } elseif {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
      set path [lindex [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max] 0]
      if {$path ne ""} {
        puts $channel "$name\tsetup\t[expr {$period - [get_property $path slack]}]"
      }
    } else {
      set_output_delay 0 -clock $clock $port
      set path [lindex [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max] 0]
      if {$path ne ""} {
        puts $channel "$name\tlate_output\t[expr {$period - [get_property $path slack]}]"
      }
      set path [lindex [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min] 0]
      if {$path ne ""} {
        puts $channel "$name\tearly_output\t[get_property $path slack]"
      }
    }
  }
  close $channel
}

# LIBRARIES
set phase $::env(VIEW_PHASE)
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  foreach {group date} $dates {
    set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*]
    if {[llength $library] != 1} {
      cannot_run "no single $group $vt $corner library in $platform/lib/NLDM"
    }
    read_liberty [lindex $library 0]
  }
}

# FLAT DESIGN
# The routed netlist with its parasitics, and each block's own beneath it,
# timed with the constraints that the view was written from.
if {$phase eq "flat"} {
  foreach library $macros {
    read_liberty $library
  }
  if {$block ne ""} {
    read_verilog $block_netlist
  }
  read_verilog $netlist
  link_design $top
  read_spef $spef
  if {$block ne ""} {
    foreach cell [get_cells -filter "ref_name == $block" *] {
      read_spef -path [get_full_name $cell] $block_spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  measure $ports [file join $out ${corner}_flat.tsv] $bounded
  exit 0
}

# VIEW
# The view's cell alone, with every measured port and clock brought out, and
# the clocks of the flat session.
read_liberty $liberty
set clocks {}
set channel [open [file join $out ${corner}_flat.tsv]]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name figure value
  if {$figure eq "period"} {
    dict set clocks $name $value
  }
}
close $channel
set names [lsort -unique [concat [dict keys $clocks] [dict keys $ports]]]
set wrapper [file join $out ${corner}_wrapper.v]
set channel [open $wrapper w]
puts $channel "module view_wrapper ([join $names {, }]);"
foreach name $names {
  set direction [expr {[dict exists $clocks $name] ? "input" : [get_property [get_lib_pins */$top/$name] direction]}]
  puts $channel "  $direction $name;"
}
puts $channel "  $top u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design view_wrapper
dict for {name period} $clocks {
  create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]
# The view's arcs are nominal and its checks already derated, so it gets the
# cell derates that the top's constraints give every cell.
lassign [setting VIEW_DERATE "0.95 1.05"] early late
set_timing_derate -early $early -cell_delay
set_timing_derate -late $late -cell_delay
measure $ports [file join $out ${corner}_view.tsv]
exit 0
