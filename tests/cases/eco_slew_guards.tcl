# Runs the slew step's own report reading (flow/eco_slew.tcl) on a planted
# report, without a database. The step's procedures check_text and
# slew_misses and its guard against an empty report are taken from the file
# as they are, command by command, and evaluated in a child interpreter in
# which the STA commands that they call return the report in SLEW_REPORT
# (lines starting with # dropped). The script then reads the misses at the
# step's own target of 304 ps and fails unless there are SLEW_EXPECT.
# Used by make check-cases-kit on eco_slew_report.rpt (six misses, must
# pass), eco_slew_unparsed.rpt (a line the step does not know) and
# eco_slew_empty.rpt (no text), which must both fail with the step's error.

set step [file join [file dirname [info script]] ../../flow/eco_slew.tcl]
set source [open $step]
set text [read $source]
close $source

# Split the file into its top-level commands.
set commands {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[string trim $command] ne ""} {
      lappend commands $command
    }
    set command ""
  }
}

set wanted {}
foreach command $commands {
  set trimmed [string trim $command]
  if {[regexp {^proc (check_text|slew_misses) } $trimmed]
      || ([string match "if *" $trimmed] && [string match "*no text caught*" $trimmed])} {
    lappend wanted $command
  }
}
if {[llength $wanted] != 3} {
  error "eco_slew_guards: found [llength $wanted] of the 3 commands (check_text, slew_misses, the empty-report guard) in $step"
}

set report [open $::env(SLEW_REPORT)]
set planted {}
foreach line [split [read $report] \n] {
  if {![string match "#*" $line]} {
    lappend planted $line
  }
}
close $report

set child [interp create]
$child eval {
  namespace eval sta {}
  proc sta::redirect_string_begin {} {}
  proc report_check_types {args} {}
  proc set_max_transition {target design} {}
  proc current_design {} { return ctx_cache }
}
$child eval [list proc sta::redirect_string_end {} [list return [join $planted \n]]]
foreach command $wanted {
  $child eval $command
}
set misses [$child eval {slew_misses 304.0}]
puts "eco_slew_guards: [llength $misses] misses in $::env(SLEW_REPORT): $misses"
if {[llength $misses] != $::env(SLEW_EXPECT)} {
  error "eco_slew_guards: [llength $misses] misses, $::env(SLEW_EXPECT) expected"
}
