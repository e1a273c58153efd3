set check_name handoff_sdc
source [file join [file dirname [info script]] check_setup.tcl]

set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set top [setting HANDOFF_TOP dungun_cluster]
set folder [setting HANDOFF_DIR build/handoff/cluster]
set macros [setting HANDOFF_MACRO_LIBS ""]
set modes [setting HANDOFF_MODES "func shift"]
set out [setting HANDOFF_OUT build/handoff_checks/cluster]
file mkdir $out

# DRIVER
# Each mode is read in a session of its own, on the hand-off netlist and the
# libraries alone, the way chip integration will read it.
if {![info exists ::env(HANDOFF_MODE)]} {
  set failed 0
  foreach mode $modes {
    set ::env(HANDOFF_MODE) $mode
    set log [file join $out sdc_$mode.log]
    catch {exec [setting HANDOFF_TIMING_EXE sta] -no_splash -threads $::sta_threads -exit [info script] > $log 2>@1}
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set result [lsearch -inline -glob $lines "handoff_sdc: *"]
    if {$result eq ""} {
      set result "handoff_sdc: FAIL cannot run: the $mode session stopped, see $log"
    }
    puts $result
    if {![string match "handoff_sdc: PASS*" $result]} {
      set failed 1
    }
  }
  exit $failed
}

set mode $::env(HANDOFF_MODE)
set sdc [file join $folder ${top}_$mode.sdc]
foreach file [concat [file join $folder $top.v] $sdc $macros] {
  if {![file exists $file]} {
    cannot_run "$file is missing"
  }
}

# DESIGN
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  foreach {group date} $dates {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib*] 0]
  }
}
foreach library $macros {
  read_liberty $library
}
read_verilog [file join $folder $top.v]
link_design $top

# CONSTRAINTS
# An object that is not found, or a command that the timer cannot run, fails
# the check, and so does a file that defines no clock. Exceptions on the PLL's
# pins, which have no timing arcs, draw warnings from the sources as well.
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} error]
set messages [split [string trim [sta::redirect_string_end]] \n]
if {$stopped} {
  puts "handoff_sdc: FAIL $top $mode: $sdc stops the timer ($error)"
  exit 1
}
set wrong [lsearch -all -inline -regexp $messages {not found|[Ee]rror|unknown|ignored}]
if {[llength $wrong]} {
  puts [join $wrong \n]
  puts "handoff_sdc: FAIL $top $mode: $sdc gives [llength $wrong] messages of objects or commands the timer cannot take"
  exit 1
}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  puts "handoff_sdc: FAIL $top $mode: $sdc defines no clock"
  exit 1
}
set others [llength [lsearch -all -regexp $messages {\S}]]

# BOUNDS
# A bound that ends inside the block is left out of its timing views, so each port named
# here must reach its clock under a max-delay bound in the hand-off SDC itself.
set bounds {}
foreach {port clock} [setting HANDOFF_BOUNDS ""] {
  if {![llength [get_ports -quiet $port]] || ![llength [get_clocks -quiet $clock]]} {
    puts "handoff_sdc: FAIL $top $mode: no port $port or no clock $clock to check the bound on"
    exit 1
  }
  set end [lindex [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max] 0]
  if {$end eq "" || ![$end is_path_delay]} {
    puts "handoff_sdc: FAIL $top $mode: $sdc has no max-delay bound from $port to $clock"
    exit 1
  }
  set bound [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]
  lappend bounds [format "%s to %s bounded at %.1f ps" $port $clock $bound]
}
set bounded [expr {[llength $bounds] ? ", [join $bounds {, }]" : ""}]
puts "handoff_sdc: PASS $top $mode: $sdc read, $clocks clocks, $others other warnings$bounded"
