set from_db route_hold.odb
set corners {SS FF}
source [file dirname [info script]]/setup.tcl
file mkdir $build/final

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# DATABASE AND NETLIST
# The DEF is written before extraction, which drops the router's patches.
write_db $build/final/wfa_engine.odb
write_def $build/final/wfa_engine.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final/wfa_engine.v

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build/final/wfa_engine_$corner.spef
}
