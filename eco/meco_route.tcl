# ============================================================================
# meco_route.tcl    Metal-only ECO: reroute the reconnected nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Pass 1 routes the nets that the reconnection touched. A later pass, in a
# session of its own, reroutes the nets that the previous pass's markers
# name, since a second detailed_route in one session keeps the router's
# state of the first.
set pass $::env(MECO_PASS)
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {$pass == 1} {
  load_design 5_0_mapped.odb 5_0_mapped.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
set block [ord::get_db_block]
set start [clock seconds]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Names are read as plain strings, split on tabs or blanks, which keeps the
# backslashes of escaped names that a Tcl list would drop.
proc add_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "meco_route: no net $name"
  }
  if {![$net isSpecial]} {
    dict set ::touched $name $net
  }
}

set touched [dict create]
if {$pass == 1} {
  set source [open $::env(MECO_TABLE)]
  foreach line [split [read $source] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "net"} {
      add_net [lindex $fields 1]
    }
  }
  close $source
} else {
  file copy -force $report $::env(REPORTS_DIR)/5_route_drc_pass[expr {$pass - 1}].rpt
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {![string match "srcs:*" $line]} {
      continue
    }
    foreach word [split $line " "] {
      if {[string match "net:*" $word]} {
        add_net [string range $word 4 end]
      }
    }
  }
  close $source
}
if {[dict size $touched] == 0} {
  error "meco_route: pass $pass has no net to route"
}

# ----------------------------------------------------------------------------
# Global routing of those nets alone
# ----------------------------------------------------------------------------

# Every other net keeps its wires and loses its guides, so that the
# detailed router treats it as fixed. The nets to route lose their wires,
# and a plain global route then routes exactly them.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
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
puts "meco_route: pass $pass, [dict size $touched] nets, $routable of them routed globally"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# No repair runs and the fill stays. A stop on a pin without an access point
# (DRT-1231) ends the step, because the full routing that would follow is
# not a metal-only change.
source $::env(BLOCK_ROOT)/flow/drt_guard.tcl
if {[catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter 10} message]} {
  puts "meco_route: pass $pass stopped after [expr {[clock seconds] - $start}] s: $message"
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
puts "meco_route: pass $pass done after [expr {[clock seconds] - $start}] s, $markers markers left"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
