# ============================================================================
# cap_whatif.tcl    Kit-update margin: SS setup and TT clock slew
# ============================================================================

# The specification's margins for the kit update, in ps
set slew_limit 55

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

foreach name {WHATIF_DB WHATIF_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(WHATIF_CORNER)
if {$corner ni {SS TT}} {
  stop "WHATIF_CORNER must be SS or TT, not $corner"
}
if {![file isfile $::env(WHATIF_DB)]} {
  stop "$::env(WHATIF_DB) does not exist"
}
set spef ""
if {[info exists ::env(WHATIF_SPEF)] && $::env(WHATIF_SPEF) ne ""} {
  set spef $::env(WHATIF_SPEF)
  if {![file isfile $spef]} {
    stop "$spef does not exist"
  }
}

# ----------------------------------------------------------------------------
# Design, libraries and parasitics
# ----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7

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
read_db $::env(WHATIF_DB)

set sdc $root/constraints/ctx_cache_func.sdc
if {[info exists ::env(WHATIF_SDC)] && $::env(WHATIF_SDC) ne ""} {
  set sdc $::env(WHATIF_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Without a SPEF the wires are estimated from placement, which serves only
# the planted case on an unrouted database.
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set spef "placement estimate"
}
puts "INFO  $corner corner, parasitics from $spef, constraints from $sdc"

# ----------------------------------------------------------------------------
# SS: setup slack with the raised capacitance
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
  set failing [sta::endpoint_violation_count max]
  # The STA's own unit is the second
  set slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {abs($slack) > 1e6} {
    stop "no constrained setup path"
  }
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  verdict [expr {$slack >= 0}] \
    [format "setup WNS %.1f ps at SS, %d endpoints failing, limit 0 ps" $slack $failing]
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
