# ============================================================================
# clock_tree.tcl    Clock insertion delay and skew per corner
# ============================================================================

# The specification's clock tree limits, in ps
set limits {
  core_clk {insertion 350 skew 80}
  ctl_clk  {insertion 420 skew 80}
}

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

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(CLOCK_DB)] || ![file isfile $::env(CLOCK_DB)]} {
  stop "CLOCK_DB must name a database (.odb) or a netlist (.v)"
}
set design $::env(CLOCK_DB)

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  stop "CLOCK_CORNER must be SS, TT or FF and CLOCK_MODE func or shift"
}
puts "INFO  corner $corner, mode $mode"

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

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set source [open $design]
  set text [read $source]
  close $source
  if {![regexp {\mmodule\s+(\w+)} $text -> top]} {
    stop "$design holds no module"
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_128x64.lef
  read_verilog $design
  link_design $top
}

# The SDC turns on propagated clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $root/constraints/ctx_cache_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file isfile $::env(CLOCK_SPEF)]} {
    stop "$::env(CLOCK_SPEF) does not exist"
  }
  read_spef $::env(CLOCK_SPEF)
  puts "INFO  parasitics from $::env(CLOCK_SPEF)"
} elseif {[file extension $design] eq ".odb"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "INFO  parasitics estimated from placement, no SPEF given"
} else {
  puts "INFO  no parasitics for a netlist without a layout"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew per clock
# ----------------------------------------------------------------------------

# Sinks by clock, macros included. all_registers -clock leaves out the
# macros, so each clock pin is sorted by the clocks that reach it.
set sinks [dict create]
set macros [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    stop "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock [get_full_name [lindex $clocks 0]]
  dict lappend sinks $clock $pin
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict incr macros $clock
  }
}

# Each sink's insertion delay is the late rising arrival at its clock pin,
# derates included. The skew is the spread of that one figure over the sinks.
puts [format "%-6s%-10s %7s %7s %9s %9s %8s" "" clock sinks macros "max ps" "min ps" "skew ps"]
foreach {clock limit} $limits {
  if {![dict exists $sinks $clock]} {
    stop "clock $clock reaches no register or macro"
  }
  set latest -1e30
  set earliest 1e30
  foreach pin [dict get $sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      stop "[get_full_name $pin] has no arrival of $clock"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  dict set results $clock [list $latest $earliest $skew $latest_pin $earliest_pin]

  set macro_count [expr {[dict exists $macros $clock] ? [dict get $macros $clock] : 0}]
  set passed [expr {$latest <= [dict get $limit insertion] && $skew <= [dict get $limit skew]}]
  puts [format "%-6s%-10s %7d %7d %9.1f %9.1f %8.1f" [expr {$passed ? "PASS" : "FAIL"}] \
    $clock [llength [dict get $sinks $clock]] $macro_count $latest $earliest $skew]
}

foreach {clock limit} $limits {
  lassign [dict get $results $clock] latest earliest skew latest_pin earliest_pin
  verdict [expr {$latest <= [dict get $limit insertion]}] \
    [format "%s insertion %.1f ps at %s, limit %d ps" $clock $latest $latest_pin [dict get $limit insertion]]
  verdict [expr {$skew <= [dict get $limit skew]}] \
    [format "%s skew %.1f ps, earliest %.1f ps at %s, limit %d ps" $clock $skew $earliest $earliest_pin \
       [dict get $limit skew]]
}

# Slack of the paths between the two clocks, as information for the design
# review's crossing row: sign-off's slack group judges them with the rest.
# In shift mode both clocks run at 10 ns, so only func is reported.
if {$mode eq "func"} {
  foreach {from to} {ctl_clk core_clk core_clk ctl_clk} {
    foreach {delay name} {max setup min hold} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                   -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        puts "INFO  $name $from to $to: no path"
        continue
      }
      set path [lindex $paths 0]
      puts [format "INFO  %s %s to %s: %.1f ps, %s to %s" $name $from $to \
              [get_property $path slack] [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]]]
    }
  }
}

puts "clock_tree: $failures failures"
exit [expr {$failures > 0}]
