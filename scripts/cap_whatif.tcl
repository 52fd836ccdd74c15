# ============================================================================
# cap_whatif.tcl    Kit-update margin: timing with the raised wire RC
# ============================================================================

# The specification's clock-pin slew limit at TT, in ps
set slew_limit 60

set failures 0
proc verdict {passed message} {
  global failures
  if {$passed} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

set root [file normalize [file dirname [info script]]/..]

foreach name {WHATIF_DB WHATIF_CORNER WHATIF_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(WHATIF_CORNER)
if {$corner ni {SS TT FF}} {
  stop "WHATIF_CORNER must be SS, TT or FF, not $corner"
}
if {![file isfile $::env(WHATIF_DB)]} {
  stop "$::env(WHATIF_DB) does not exist"
}

# A SPEF that is not there yet is extracted with the kit update's rules, or
# with WHATIF_RULES, and written for the other corners to read.
set spef $::env(WHATIF_SPEF)
set rules $root/build/kit/rcx_patterns_kit.rules
if {[info exists ::env(WHATIF_RULES)] && $::env(WHATIF_RULES) ne ""} {
  set rules $::env(WHATIF_RULES)
}
if {![file isfile $spef] && ![file isfile $rules]} {
  stop "extraction rules $rules do not exist (run scripts/kit_update.py)"
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

# The platform ships a second, newer SIMPLE RVT view at FF. The flow and
# sign-off read the older one, so only the first file of each kind is read.
set libraries {}
foreach library [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]] {
  if {[string match *DFFHQN* $library]} {
    continue
  }
  regexp {asap7sc7p5t_(\w+?)_nldm_} [file tail $library] -> kind
  if {![dict exists $libraries $kind]} {
    dict set libraries $kind $library
  }
}
if {[dict size $libraries] == 0} {
  stop "no $corner Liberty files under $platform/lib/NLDM"
}
foreach library [dict values $libraries] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(WHATIF_DB)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

if {[file isfile $spef]} {
  puts "INFO  parasitics read from $spef"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  file mkdir [file dirname $spef]
  write_spef $spef
  if {![file isfile $spef]} {
    stop "nothing extracted from $::env(WHATIF_DB), which may not be routed"
  }
  puts "INFO  parasitics extracted with $rules into $spef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc $root/constraints/ctx_cache_func.sdc
if {[info exists ::env(WHATIF_SDC)] && $::env(WHATIF_SDC) ne ""} {
  set sdc $::env(WHATIF_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "INFO  $corner corner, constraints from $sdc"

# ----------------------------------------------------------------------------
# Setup and hold slack
# ----------------------------------------------------------------------------

# The STA's own unit is the second
foreach {check path} {setup max hold min} {
  set slack [expr {[sta::worst_slack_cmd $path] * 1e12}]
  if {abs($slack) > 1e6} {
    stop "no constrained $check path at $corner"
  }
  set total [expr {[sta::total_negative_slack_cmd $path] * 1e12}]
  set failing [sta::endpoint_violation_count $path]
  report_checks -path_delay $path -group_path_count 5 -format end
  report_checks -path_delay $path -fields {slew cap fanout} -digits 4
  verdict [expr {$slack >= 0}] \
    [format "%s WNS %.1f ps, TNS %.1f ps, %d endpoints failing at %s" \
       $check $slack $total $failing $corner]
}

# ----------------------------------------------------------------------------
# TT: slew at every clock pin of a register or macro
# ----------------------------------------------------------------------------

if {$corner eq "TT"} {
  set worst 0
  set worst_pin ""
  set pins [all_registers -clock_pins]
  if {[llength $pins] == 0} {
    stop "no register clock pins"
  }
  foreach pin $pins {
    foreach edge {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $edge]
      if {![string is double -strict $slew]} {
        stop "[get_full_name $pin] has no $edge"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  verdict [expr {$worst <= $slew_limit}] \
    [format "clock-pin slew %.1f ps at TT on %d pins, worst at %s, limit %d ps" \
       $worst [llength $pins] $worst_pin $slew_limit]
}

puts "cap_whatif: $failures failures"
exit [expr {$failures > 0}]
