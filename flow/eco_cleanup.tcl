# ============================================================================
# eco_cleanup.tcl    Routing markers of an ECO round cleared in a new session
# ============================================================================

# The round leaves 5_route.odb and the router's report of the markers it
# could not clear. The nets that a marker names and every net on a pin of a
# cell that the marker's box touches (within a micron of it in the second
# pass) lose their wires, every other net's guides are put aside, and the
# router runs on those nets alone. The fix round of run eco-2 kept two M2 shorts through its last ten
# iterations, each between a new or resized cell's pin and a neighbour's
# wire, which `signoff help closing` says to clear this way.
#
# Each pass is a session of its own, because a second detailed_route in one
# session keeps the router's state of the first (flow/eco_round.tcl).
# ECO_CLEANUP_PASS gives the pass (1 or 2).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(BLOCK_ROOT)/flow/eco_markers.tcl

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set pass $::env(ECO_CLEANUP_PASS)
set start [clock seconds]

if {![file isfile $report]} {
  error "eco_cleanup: $report does not exist"
}
set markers [drc_markers $report]
if {[llength $markers] == 0} {
  puts "eco_cleanup: pass $pass: no markers in [file tail $report], nothing to do"
  exit 0
}

# A cleanup is for a few markers. The full routing of the second fix round
# of run eco-2 left 6,051, which is a routing to find the cause of, not to
# patch, and sign-off then fails on them.
set limit 100
if {[info exists ::env(ECO_CLEANUP_LIMIT)] && $::env(ECO_CLEANUP_LIMIT) ne ""} {
  set limit $::env(ECO_CLEANUP_LIMIT)
}
if {[llength $markers] > $limit} {
  puts "eco_cleanup: pass $pass: [llength $markers] markers, more than $limit, none attempted"
  exit 0
}

# A reach of a micron in the first pass took in 3,407 nets around the kit
# round's 100 markers of run eco-3 (3,095 of them without guides), and that
# cleanup was still in its first iteration when it was stopped. The first
# pass therefore takes only the cells that a marker's box touches.
set reach [expr {$pass == 1 ? 0.0 : 1.0}]
set cleanup [cleanup_nets $markers $reach]

# Every other net's guides are kept aside, since the router reroutes every
# net that has guides.
set saved [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $cleanup [$net getName]]} {
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
                     [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] > 0} {
    dict set saved [$net getName] $boxes
    $net clearGuides
  }
}

proc routable {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

set bare 0
foreach net [dict values $cleanup] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0 && [routable $net]} {
    incr bare
  }
}
# A plain global route routes only the nets without wires, which are the
# cleanup's nets now.
if {$bare > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route
}
foreach net [dict values $cleanup] {
  if {[llength [$net getGuides]] == 0 && [routable $net]} {
    error "eco_cleanup: net [$net getName] has no global route guides"
  }
}
puts "eco_cleanup: pass $pass: [llength $markers] markers, [dict size $cleanup] nets within $reach um rerouted ($bare routed globally first)"

# The routing ends after its tenth iteration. The kit round of run eco-3
# held 100 markers from its ninth iteration on, and its eleventh (the
# router's "stubborn tiles" pass) grew from 26 to 44 GB in a few minutes
# and was stopped; eco-2's fix round kept its 2 markers from the seventh
# to the twentieth iteration.
set ::eco_end_iteration 10
source $::env(BLOCK_ROOT)/flow/drt_guard.tcl
detailed_route -output_drc $report -verbose 1 \
  -droute_end_iter $::eco_end_iteration

foreach name [dict keys $saved] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] > 0} {
    continue
  }
  foreach entry [dict get $saved $name] {
    lassign $entry layer via_layer x_low y_low x_high y_high
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
  }
}

set left [llength [drc_markers $report]]
puts "eco_cleanup: pass $pass: $left markers left after [expr {[clock seconds] - $start}] s"
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
