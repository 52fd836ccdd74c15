# ============================================================================
# meco_route.tcl    Metal-only ECO: reroute the reconnected nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_mapped.odb 5_0_mapped.sdc

set block [ord::get_db_block]
set start [clock seconds]

# ----------------------------------------------------------------------------
# Nets that the reconnection touched
# ----------------------------------------------------------------------------

# Names are read as plain strings: split on a tab keeps the backslashes of
# escaped names, which a Tcl list would drop.
set touched [dict create]
set source [open $::env(MECO_TABLE)]
foreach line [split [read $source] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "net"} {
    continue
  }
  set name [lindex $fields 1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "meco_route: no net $name"
  }
  dict set touched $name $net
}
close $source
if {[dict size $touched] == 0} {
  error "meco_route: $::env(MECO_TABLE) names no net"
}

# ----------------------------------------------------------------------------
# Global routing of the touched nets alone
# ----------------------------------------------------------------------------

# Every other net keeps its wires and loses its guides, so that the
# detailed router treats it as fixed. The touched nets lose their wires, and
# a plain global route then routes exactly them.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  $net clearGuides
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route

set routable 0
foreach net [dict values $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr routable
  if {[llength [$net getGuides]] == 0} {
    error "meco_route: net [$net getName] has no global route guides"
  }
}
puts "meco_route: [dict size $touched] nets touched, $routable of them routed globally"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# No repair runs and the fill stays. A stop on a pin without an access point
# (DRT-1231) ends the step, because the full routing that would follow is
# not a metal-only change.
source $::env(BLOCK_ROOT)/flow/drt_guard.tcl
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter 10} message]} {
  puts "meco_route: detailed routing stopped after [expr {[clock seconds] - $start}] s: $message"
  error $message
}

set markers 0
set source [open $report]
foreach line [split [read $source] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $source
puts "meco_route: detailed routing done after [expr {[clock seconds] - $start}] s, $markers markers left"
if {$markers > 0} {
  error "meco_route: $markers markers left in $report"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
