# Reads a detailed routing report with flow/eco_markers.tcl and fails unless
# it holds MARKERS_EXPECT markers. Used by make check-cases on
# eco_markers_two.rpt (two markers, must pass) and eco_markers_unknown.rpt
# (a line the parser does not know, must fail).
source [file join [file dirname [info script]] ../../flow/eco_markers.tcl]
set markers [drc_markers $::env(MARKERS_RPT)]
if {[llength $markers] != $::env(MARKERS_EXPECT)} {
  error "eco_markers: [llength $markers] markers in $::env(MARKERS_RPT), $::env(MARKERS_EXPECT) expected"
}
puts "eco_markers: [llength $markers] markers: $markers"
