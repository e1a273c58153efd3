set platform $::env(PLATFORM_DIR)
set build $::env(CLUSTER_BUILD)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(ENGINE_LEF)
read_lef $::env(PLL_LEF)

# Setup is repaired at SS and hold at SS and FF, each corner with its own
# views. The backtrace memory has one typical view, which serves both, and a
# timing session may name another folder for it.
if {![info exists corners]} {
  set corners {SS FF}
}
if {![info exists memory_views]} {
  set memory_views $platform/lib/NLDM
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $memory_views/fakeram7_256x256.lib
  read_liberty -corner $corner $::env(ENGINE_LIB_$corner)
  read_liberty -corner $corner $::env(PLL_LIB_$corner)
}

# DESIGN
if {[info exists from_db]} {
  read_db $build/$from_db
} else {
  read_verilog $::env(CLUSTER_NETLIST)
  link_design dungun_cluster
}
# A stage may time another mode than the layout's own constraints, or read
# its constraints itself after the parasitics (an empty name).
if {![info exists stage_sdc]} {
  set stage_sdc $::env(CLUSTER_SDC)
}
if {$stage_sdc ne ""} {
  read_sdc $stage_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
source $platform/setRC.tcl

# Repair buffers stay off SLVT to keep its share to synthesis, and off the
# cells the platform bars, but they may size the scan flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Hold repair alone may use the kit's RVT delay cells. At FF the largest
# gives 2.3 times the delay of BUFx2 for 1.4 times its area.
set hold_delay_cells {HB*xp67_ASAP7_75t_R}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances of one master, in dictionary order of their names
proc insts_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Nets of clock_ctrl's glitch-free mux, from the core clock net back to the
# mux's registers, the PLL output and the ports. The tree starts at the core
# clock net, which is left out.
proc clock_mux_nets {} {
  set nets {}
  set pending [list [get_cells -of_objects [get_pins -of_objects [get_nets core_clk] -filter "direction == output"]]]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq "" || [get_full_name $net] in $nets} {
        continue
      }
      set source [get_cells -of_objects $driver]
      set master [get_property $source ref_name]
      if {$master eq "pll" || [string match BUF* $master]} {
        continue
      }
      lappend nets [get_full_name $net]
      if {![get_property $source is_sequential]} {
        lappend pending $source
      }
    }
  }
  return $nets
}
