set corner $::env(CLUSTER_CORNER)
set corners [list $corner]
set from_db final/dungun_cluster.odb
set stage_sdc ""
source [file join [file dirname [info script]] setup.tcl]

# PARASITICS
# Routing writes the SS and FF parasitics. The kit has one set of extraction
# rules, so TT is extracted here from the same database with the same rules.
set top dungun_cluster
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
if {$corner eq "TT"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/dungun_cluster_TT.spef
  set parasitics $handoff/dungun_cluster_TT.spef
} else {
  set parasitics $build/final/dungun_cluster_$corner.spef
}

# VIEWS
set views_sdc $build/views/views_$corner.sdc
if {[info exists ::env(CLUSTER_MODE)]} {
  set mode $::env(CLUSTER_MODE)
  set source_sdc $::env(CLUSTER_MODE_SDC)
} else {
  set source_sdc $::env(CLUSTER_FUNC_SDC)
  set timing_view $handoff/dungun_cluster_$corner.lib
  if {$corner eq "SS"} {
    set abstract $handoff/dungun_cluster.lef
  }
}
source [file join [file dirname [info script]] .. views.tcl]

# The timing model gives every supply the corner's voltage. VDDA is 0.7 V at
# every corner, as in the PLL's own views.
if {[info exists timing_view]} {
  set channel [open $timing_view]
  set text [read $channel]
  close $channel
  regsub {voltage_map\("VDDA", [0-9.]+\)} $text {voltage_map("VDDA", 0.70)} text
  set channel [open $timing_view w]
  puts -nonewline $channel $text
  close $channel
}
