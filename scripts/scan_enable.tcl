# ============================================================================
# scan_enable.tcl    scan_en budget in functional or shift mode
# ============================================================================

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(SCAN_DB)] || ![file isfile $::env(SCAN_DB)]} {
  stop "SCAN_DB must name a database (.odb)"
}
set corner [expr {[info exists ::env(SCAN_CORNER)] ? $::env(SCAN_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  stop "SCAN_CORNER must be SS, TT or FF"
}

set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]
if {[llength $libraries] == 0} {
  stop "no $corner Liberty files under $platform/lib/NLDM"
}
foreach library $libraries {
  if {![string match *DFFHQN* $library]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(SCAN_DB)

# ----------------------------------------------------------------------------
# Mode with scan_en free
# ----------------------------------------------------------------------------

set mode [expr {[info exists ::env(SCAN_MODE)] ? $::env(SCAN_MODE) : "func"}]
if {$mode ni {func shift}} {
  stop "SCAN_MODE must be func or shift"
}
set ::clock_tree_built 1
read_sdc $root/constraints/ctx_cache_$mode.sdc

# The functional SDC holds scan_en at 0 and gives it 50% of core_clk. The
# case is lifted here so that the port's paths to the SE pins and the clock
# gates' test enables are timed against that budget. The shift SDC leaves
# scan_en free with 50% of its 10 ns period.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}

if {[info exists ::env(SCAN_SPEF)] && $::env(SCAN_SPEF) ne ""} {
  if {![file isfile $::env(SCAN_SPEF)]} {
    stop "$::env(SCAN_SPEF) does not exist"
  }
  read_spef $::env(SCAN_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE  placement parasitics, no SPEF given"
}

# ----------------------------------------------------------------------------
# Slack from the port
# ----------------------------------------------------------------------------

set failures 0
foreach check {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    stop "no $check path from scan_en"
  }
  set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  set text [format "scan_en %s slack at %s in %s mode %.1f ps at %s" $name $corner $mode $slack $endpoint]
  if {$slack < 0} {
    puts "FAIL  $text"
    incr failures
  } else {
    puts "PASS  $text"
  }
}
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -fields {fanout cap slew}

exit [expr {$failures > 0}]
