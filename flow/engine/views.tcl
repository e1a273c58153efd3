set corner $::env(ENGINE_CORNER)
set corners [list $corner]
set from_db final/wfa_engine.odb
source [file dirname [info script]]/setup.tcl

# VIEWS
set top wfa_engine
set parasitics $build/final/wfa_engine_$corner.spef
set views_sdc $build/views/views_$corner.sdc
if {[info exists ::env(ENGINE_MODE)]} {
  set mode $::env(ENGINE_MODE)
  set source_sdc $::env(ENGINE_MODE_SDC)
  set handoff $::env(HANDOFF_DIR)
} else {
  set source_sdc $::env(ENGINE_FUNC_SDC)
  set timing_view $build/final/wfa_engine_$corner.lib
  if {$corner eq "SS"} {
    set abstract $build/final/wfa_engine.lef
  }
}
source [file dirname [info script]]/../views.tcl

if {$corner eq "SS" && ![info exists mode]} {
  write_sdc $build/final/wfa_engine.sdc
}
