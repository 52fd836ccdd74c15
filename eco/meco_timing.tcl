# ============================================================================
# meco_timing.tcl    Timing of a mapped metal-only patch before its routing
# ============================================================================

# Reads the mapped database of eco/meco_map.py with sign-off's SPEF of the
# spare database for one corner. Every net that the mapping touched or made
# gets a lumped wire capacitance from its pins' box instead
# (flow/eco_lumped.tcl), scaled by MECO_DETOUR for the routed wire's detour
# over the box. It prints the worst setup (SS) or hold (FF) slack of the
# design and of the patch's endpoints (the D pins that the mapping rewired)
# and fails when a patch endpoint is below MECO_MARGIN ps. At SS, with
# MECO_SLEW (ns) set, it also fails when a pin of a net that the patch made
# (meco_*) has more slew. An estimate, not sign-off: the routed database's
# sign-off decides.
#
# Environment: MECO_DB, MECO_SPEF, MECO_TABLE (map.tsv), MECO_CORNER (SS or
# FF), MECO_DETOUR, MECO_MARGIN (ps), MECO_SLEW (ns, optional).

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {MECO_DB MECO_SPEF MECO_TABLE MECO_CORNER MECO_DETOUR MECO_MARGIN} {
  if {![info exists ::env($name)]} {
    stop "meco_timing: $name is not set"
  }
}
foreach name {MECO_DB MECO_SPEF MECO_TABLE} {
  if {![file isfile $::env($name)]} {
    stop "meco_timing: $::env($name) does not exist"
  }
}
set corner $::env(MECO_CORNER)
if {$corner ni {SS FF}} {
  stop "meco_timing: MECO_CORNER must be SS or FF"
}
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7

foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*] {
  if {![string match *DFFHQN* $library]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(MECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/ctx_cache_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Nets and endpoints of the patch
# ----------------------------------------------------------------------------

set nets {}
set endpoints {}
set source [open $::env(MECO_TABLE)]
foreach line [split [read $source] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} {
        stop "meco_timing: no net [lindex $fields 1]"
      }
      if {![$net isSpecial]} {
        lappend nets $net
      }
    }
    register {
      lappend endpoints "[lindex $fields 2]/D"
    }
    pin {
      lassign [lrange $fields 1 4] instance master pin
      if {![string match spare_* $instance] && $pin eq "D"} {
        lappend endpoints "$instance/D"
      }
    }
  }
}
close $source
if {[llength $nets] == 0 || [llength $endpoints] == 0} {
  stop "meco_timing: $::env(MECO_TABLE) names no net or no endpoint"
}

# 0.2 fF/um: the platform's signal wire capacitance with the kit update's 15%
source $root/flow/eco_lumped.tcl
set work [file dirname $::env(MECO_TABLE)]
set lumped $work/meco_lumped_$corner.spef
set merged $work/meco_merged_$corner.spef
set written [eco_lumped_spef $lumped $nets [expr {0.0002 * $::env(MECO_DETOUR)}]]
exec python3 $root/flow/eco_spef_merge.py $::env(MECO_SPEF) $lumped $merged >@ stdout
read_spef $merged
file delete $merged
puts "INFO  corner $corner, [llength $nets] nets touched, $written with lumped parasitics (detour $::env(MECO_DETOUR)), [llength $endpoints] patch endpoints"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set kind [expr {$corner eq "SS" ? "max" : "min"}]
set design_slack [expr {[sta::worst_slack_cmd $kind] * 1e12}]
puts [format "INFO  worst %s slack of the design: %+.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] $design_slack]
set worst ""
set failures 0
foreach endpoint $endpoints {
  # brackets of a register's name are matched as wildcards
  set pin [get_pins [string map {\\ "" [ ? ] ?} $endpoint]]
  if {[llength $pin] == 0} {
    stop "meco_timing: no pin $endpoint"
  }
  set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
  set passed [expr {$slack >= $::env(MECO_MARGIN)}]
  puts [format "%s  %-50s %+8.1f ps" [expr {$passed ? "PASS" : "FAIL"}] $endpoint $slack]
  incr failures [expr {!$passed}]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $endpoint $slack]
  }
}
# Slew at SS on the pins of the nets that the patch made, against MECO_SLEW
# (ns) if set: the lumped wire has no resistance, so the estimate reads low
if {$corner eq "SS" && [info exists ::env(MECO_SLEW)]} {
  set worst_slew {"" 0}
  set slews {}
  foreach net $nets {
    if {![string match meco_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins [string map {\\ "" [ ? ] ?} $name]]
      if {[llength $pin] != 1} {
        stop "meco_timing: no single pin $name"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend slews [list $name $slew]
      if {$slew > [lindex $worst_slew 1]} {
        set worst_slew [list $name $slew]
      }
    }
  }
  if {[llength $slews] == 0} {
    stop "meco_timing: no pin of a new net to read slew on"
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 4] {
    puts [format "INFO  slew %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
  }
  set passed [expr {[lindex $worst_slew 1] <= $::env(MECO_SLEW) * 1000}]
  puts [format "%s  worst slew on the new nets %.1f ps at %s (at most %.1f ps)" \
    [expr {$passed ? "PASS" : "FAIL"}] [lindex $worst_slew 1] [lindex $worst_slew 0] [expr {$::env(MECO_SLEW) * 1000}]]
  incr failures [expr {!$passed}]
}

report_checks -path_delay $kind -to [get_pins [string map {\\ "" [ ? ] ?} [lindex $worst 0]]] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 4
if {[info exists ::env(MECO_REPORT_TO)]} {
  report_checks -path_delay $kind -to [get_pins $::env(MECO_REPORT_TO)] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 4
}
puts "meco_timing: $corner, worst patch endpoint [lindex $worst 0] [format %+.1f [lindex $worst 1]] ps, $failures failed (endpoints below $::env(MECO_MARGIN) ps, slew)"
exit [expr {$failures > 0}]
