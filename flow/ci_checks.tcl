set platform $::env(PLATFORM_DIR)
set top $::env(CHECK_TOP)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_MACRO_LEFS) {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(CHECK_MACRO_LIBS) {
  read_liberty $lib
}

# DESIGN
if {[file extension $::env(CHECK_LAYOUT)] eq ".odb"} {
  read_db $::env(CHECK_LAYOUT)
} else {
  read_def $::env(CHECK_LAYOUT)
}
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# UNCONSTRAINED ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  puts "CHECK FAIL: unconstrained endpoints or unclocked registers"
  incr failures
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "CHECK FAIL: macro [$inst getName] is not fixed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "CHECK FAIL: macro [$inst getName] lies outside the die"
    incr failures
  }
  set grid [expr {round(0.001 * $dbu)}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "CHECK FAIL: macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts "CHECK FAIL: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}

# SUPPLY CONNECTIONS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "CHECK FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CHECK FAIL: power grid of $net: $message"
    incr failures
  }
}

puts "CHECK SUMMARY: $failures failures, [llength $macros] macros, [llength [$block getInsts]] instances"
if {$failures} {
  exit 1
}
