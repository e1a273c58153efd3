set check_name flat_timing
source [file join [file dirname [info script]] check_setup.tcl]

set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set top [setting FLAT_TOP dungun_cluster]
set block [setting FLAT_BLOCK wfa_engine]
set netlist [setting FLAT_NETLIST build/cluster/final/dungun_cluster.v]
set block_netlist [setting FLAT_BLOCK_NETLIST build/engine/final/wfa_engine.v]

# Parasitics are extracted for each corner, which @CORNER@ in their paths names.
set spef [setting FLAT_SPEF build/cluster/final/dungun_cluster_@CORNER@.spef]
set block_spef [setting FLAT_BLOCK_SPEF build/engine/final/wfa_engine_@CORNER@.spef]
set modes [setting FLAT_MODES "func=constraints/cluster_func.sdc shift=constraints/cluster_shift.sdc"]
set corners [setting FLAT_CORNERS "SS FF"]
set out [setting FLAT_OUT build/flat_timing]
set no_parasitics [expr {[setting FLAT_NO_PARASITICS 0] eq "1"}]
file mkdir $out

# INPUTS
foreach entry $modes {
  foreach file [split [lindex [split $entry =] 1] ,] {
    if {![file exists $file]} {
      cannot_run "$file is missing"
    }
  }
}
foreach file [list $netlist $block_netlist] {
  if {![file exists $file]} {
    cannot_run "$file is missing"
  }
}
if {!$no_parasitics} {
  foreach corner $corners {
    foreach file [string map [list @CORNER@ $corner] [list $spef $block_spef]] {
      if {![file exists $file]} {
        cannot_run "$file is missing (FLAT_NO_PARASITICS=1 times without parasitics)"
      }
    }
  }
}

# DRIVER
# Each mode and corner gets a session of its own, so no generated clock takes its latency
# from another corner and each SDC starts from a clean design.
if {![info exists ::env(FLAT_MODE)]} {
  set executable [setting FLAT_TIMING_EXE sta]
  set negative 0
  set broken 0
  foreach corner $corners {
    foreach entry $modes {
      set mode [lindex [split $entry =] 0]
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set log [file join $out ${mode}_$corner.log]
      catch {exec $executable -no_splash -threads $::sta_threads -exit [info script] > $log 2>@1}
      set channel [open $log]
      set lines [split [read $channel] \n]
      close $channel
      set result [lsearch -inline -glob $lines "flat_timing: *"]
      if {$result eq ""} {
        set error [lsearch -inline -regexp $lines {^(\[ERROR|Error)}]
        set result "flat_timing: FAIL cannot run: mode $mode at $corner stopped ($error), see $log"
      }
      puts $result
      if {[string match "flat_timing: FAIL cannot run*" $result]} {
        incr broken
      } elseif {[string match "flat_timing: FAIL *" $result]} {
        incr negative
      }
    }
  }
  unset ::env(FLAT_MODE)
  set runs [expr {[llength $modes] * [llength $corners]}]
  set scope [expr {$no_parasitics ? "without parasitics, so not a sign-off run" : "with parasitics"}]
  if {$negative || $broken} {
    puts "flat_timing: FAIL $negative of $runs runs with negative slack, $broken could not run ([llength $modes] modes at $corners, $scope)"
    exit 1
  }
  set verdict [expr {$no_parasitics ? "PARTIAL" : "PASS"}]
  puts "flat_timing: $verdict no negative setup or hold slack in $runs runs ([llength $modes] modes at $corners, $scope)"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach entry $modes {
  if {[lindex [split $entry =] 0] eq $mode} {
    set sdc_files [split [lindex [split $entry =] 1] ,]
  }
}

# TECHNOLOGY
# The place-and-route shell reads a netlist only onto a technology.
if {[info commands read_lef] ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [setting FLAT_MACRO_LEFS "$platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_256x256.lef views/pll/pll.lef"] {
    read_lef $lef
  }
}

# LIBRARIES
# The register files and backtrace memories have a typical view only, which the SDC derates.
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
set default_macros "$platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_256x256.lib views/pll/pll_$corner.lib"
foreach library [setting FLAT_MACRO_LIBS_$corner $default_macros] {
  if {![file exists $library]} {
    cannot_run "$library is missing"
  }
  read_liberty $library
}

# NETLISTS
# The engine's netlist is read once, and the top links it under each of its instances.
read_verilog $block_netlist
read_verilog $netlist
if {[info commands read_lef] ne ""} {
  # Kept hierarchical, so that the engines' parasitics find their instances.
  link_design -hier $top
} else {
  link_design $top
}

set channel [open $netlist]
set instances [regexp -all -inline -line "^\\s*$block\\s+(\\S+)\\s*\\(" [read $channel]]
close $channel
set engines {}
foreach {match name} $instances {
  lappend engines [string map {\\ ""} $name]
}
if {$engines eq {}} {
  cannot_run "$netlist instantiates no $block"
}

# PARASITICS
if {!$no_parasitics} {
  read_spef [string map [list @CORNER@ $corner] $spef]
  foreach engine $engines {
    read_spef -path $engine [string map [list @CORNER@ $corner] $block_spef]
  }
  report_parasitic_annotation > $out/${mode}_$corner.annotation.rpt
}

# CONSTRAINTS
# Read as sign-off reads them: after the clock tree, with clocks propagated. A netlist
# without parasitics has no tree yet, so its clocks stay ideal.
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
if {!$no_parasitics} {
  set_propagated_clock [all_clocks]
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/${mode}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/${mode}_$corner.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/${mode}_$corner.electrical.rpt

set figures {}
set negative 0
foreach {kind path} {setup max hold min} {
  set worst [worst_slack -$path]
  set total [total_negative_slack -$path]
  if {$worst < 0} {
    set negative 1
  }
  set shown [expr {abs($worst) > 1e20 ? "none" : [format %.1f $worst]}]
  append figures " ${kind}_wns $shown ${kind}_tns [format %.1f $total]"
}
set time_unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
set verdict [expr {$negative ? "FAIL" : ($no_parasitics ? "PARTIAL" : "PASS")}]
set scope [expr {$no_parasitics ? "no parasitics, ideal clocks, " : ""}]
puts "flat_timing: $verdict $mode $corner$figures ($time_unit, ${scope}engines [join $engines { }])"
exit $negative
