# ============================================================================
# check_flow.tcl    Constraint, macro and supply checks on a placed block
# ============================================================================

set failures 0
proc miss {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(FLOW_DB)
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT}_SS_nldm_*.lib*] {
  if {![string match *DFFHQN* $library]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while reading counts, since an unmatched name is only a
# warning in OpenSTA.
set sdc $::env(FLOW_SDC)
if {[catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} error]} {
  miss "$sdc does not read: $error"
} else {
  set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {WARNING|ERROR}]
  foreach line $warnings {
    miss "$sdc: $line"
  }
  if {[llength $warnings] == 0} {
    puts "PASS  $sdc reads without warnings"
  }
}

tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops}
set setup_lines [lsearch -all -inline -not [split [string trim $setup_log] "\n"] {}]
if {[llength $setup_lines] > 0} {
  miss "check_setup with $sdc:"
  puts [join [lrange $setup_lines 0 40] "\n"]
} else {
  puts "PASS  no unconstrained endpoint, unclocked register or loop with $sdc"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    miss "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "$name is off the manufacturing grid"
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
puts "CHECK [llength $macros] macros for placement"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        miss "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  miss "[expr {$unconnected - 10}] more supply pins are not connected"
}

# Cells are not on their rows before detailed placement, so the grid is
# checked with the fixed cells only: macros, taps and endcaps.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $inst setPlacementStatus UNPLACED
  }
}

# M8 and M9 have no resistance in the platform (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} error]} {
    miss "$supply grid: $error"
  } else {
    puts "PASS  $supply grid reaches every instance"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: all checks passed"
