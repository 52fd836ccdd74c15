# ============================================================================
# views_model.tcl    Liberty timing model of one corner
# ============================================================================

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {VIEW_DB VIEW_SPEF VIEW_CORNER VIEW_SDC VIEW_MODEL_SDC VIEW_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  stop "VIEW_CORNER must be SS, TT or FF, not $corner"
}
foreach name {VIEW_DB VIEW_SPEF VIEW_SDC} {
  if {![file isfile $::env($name)]} {
    stop "$::env($name) does not exist"
  }
}
set output $::env(VIEW_LIB)
set model_sdc $::env(VIEW_MODEL_SDC)
file mkdir [file dirname $output] [file dirname $model_sdc]

# ----------------------------------------------------------------------------
# Constraints without the driving cell
# ----------------------------------------------------------------------------

# set_driving_cell also drives the clock ports, and write_timing_model then
# counts that cell's delay into every arc. The mode SDC is copied without it,
# and the chip's own drivers apply instead.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept {}
set removed 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr removed
    continue
  }
  lappend kept $line
}
if {$removed == 0} {
  stop "$::env(VIEW_SDC) has no set_driving_cell line to take out"
}
set sink [open $model_sdc w]
puts $sink [join $kept "\n"]
close $sink

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The platform ships a second, newer SIMPLE RVT view at FF. The flow and
# sign-off read the older one, so only the first file of each kind is read.
set platform $::env(FLOW_HOME)/platforms/asap7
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

# The macros have a typical view only, which the SDC derates by 10%.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# A driver without parasitics may only be one that drives nothing (unread
# inputs, unused macro outputs, dummy clock loads). Any other means that the
# SPEF belongs to another database.
set annotation [file rootname $model_sdc]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set source [open $annotation]
set report [read $source]
close $source
set unannotated 0
foreach {- name} [regexp -all -inline -line {^ (\S+)$} $report] {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq ""
      || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    puts "FAIL  $name drives loads but has no parasitics"
    incr unannotated
  }
}
if {$unannotated > 0} {
  stop "$unannotated loaded drivers are missing from $::env(VIEW_SPEF)"
}

set ::clock_tree_built 1
read_sdc $model_sdc

# write_timing_model adds any source latency into the arcs
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

report_clock_properties
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name ctx_cache_$corner -cell_name ctx_cache $output
if {![file isfile $output] || [file size $output] == 0} {
  stop "write_timing_model wrote no $output"
}
puts "PASS  model $output at $corner from [file tail $::env(VIEW_SDC)] without set_driving_cell"
