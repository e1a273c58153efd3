set from_db place.odb
source [file dirname [info script]]/setup.tcl

set top wfa_engine
set source_sdc $::env(ENGINE_FUNC_SDC)
set views_sdc $build/abstract/engine_views.sdc
set parasitics placement
set timing_view $build/abstract/wfa_engine_ss.lib
set abstract $build/abstract/wfa_engine.lef
source [file dirname [info script]]/../views.tcl
