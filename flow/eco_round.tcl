# ============================================================================
# eco_round.tcl    Routed ECO round on the final database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc

set ::clock_tree_built 1
source $::env(BLOCK_FLOW_SDC)
set_propagated_clock [all_clocks]

# The procs below share these with the round's body.
global touched saved_guides

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set round_start [clock seconds]

proc round_log {text} {
  puts "eco: $text"
}

proc save_step {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  round_log "saved $name.odb after [expr {[clock seconds] - $::round_start}] s"
}

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# The database is not extracted here, because extract_parasitics drops the
# router's patches and the next detailed routing then finds min-area
# markers on nearly every net. Nets that the repair makes are estimated on
# wire-load models (EST-0027), which left 16 slew pins behind the fix
# round's new repeaters in run eco-2. A placement estimate ahead of the SPEF
# stopped the repair with EST-0104, so it is not used.
foreach {corner file} $::env(ECO_SPEF) {
  read_spef -corner $corner $file
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Reference state
# ----------------------------------------------------------------------------

proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [$wire getLength]/[$wire count]
}

set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set locations $name [$inst getLocation]
}
set signatures [dict create]
set wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
  dict set wires [$net getName] [wire_signature $net]
}

# ----------------------------------------------------------------------------
# Edits and repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# The run step sets no dont-use list, so the flow's is applied here. The HB
# delay cells are freed for the hold repair only: freed before the design
# repair, the weakest of them, HB1xp67, became the long-wire repeaters of
# the fix round of run eco-2 (wire58642 to wire58647, up to 75 um each),
# and 14 of its 16 slew misses at SS sat on or behind them.
set_dont_use $::env(DONT_USE_CELLS)

# SLVT comes into the round for the clock cells and for the repair's Vt
# swaps, which keep footprints and wires.
source $::env(BLOCK_ROOT)/flow/read_slvt.tcl
source $::env(BLOCK_ROOT)/flow/clock_vt.tcl

# The SLVT Liberty comes in after the dont-use list above, so the list is
# applied again to bar the SLVT twins of its cells too. Without this the
# closure round of run lay-4 was free to use HB1xp67_ASAP7_75t_SL, and its
# database held 359 HB delay cells named wire*, the long-wire repeaters of
# a repair, 226 of them driving over 50 um (279 slew misses at sign-off).
set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
  source $::env(ECO_EDITS_TCL)
}

# The design repair keeps a slew and capacitance margin, so that new nets
# sized on wire-load models keep some room against sign-off's extraction:
# the flow's margins, or ECO_SLEW_MARGIN (percent) for both. The flow's 20%
# gave 523 buffers on 448 nets in the second fix round of run eco-2, which
# with its 1,292 hold buffers made 17,021 nets to reroute.
set slew_margin $::env(SLEW_MARGIN)
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
  set slew_margin $::env(ECO_SLEW_MARGIN)
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -verbose
report_worst_slack -max -digits 1

# The nets that the repairs changed or made get a lumped wire capacitance
# from their pins' box (flow/eco_lumped.tcl), merged into sign-off's SPEF
# and read again, so that the hold repair does not read the whole original
# wire on the loads left at a split net's driver. 0.2 fF/um is the
# platform's signal wire capacitance (0.173) with the kit update's 15%.
source $::env(BLOCK_ROOT)/flow/eco_lumped.tcl
proc lump_changed_nets {signatures} {
  set lumped {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      lappend lumped $net
    }
  }
  if {[llength $lumped] == 0} {
    return 0
  }
  set results $::env(RESULTS_DIR)
  set written [eco_lumped_spef $results/eco_lumped.spef $lumped 0.0002]
  foreach {corner file} $::env(ECO_SPEF) {
    set merged $results/eco_merged_$corner.spef
    exec python3 $::env(BLOCK_ROOT)/flow/eco_spef_merge.py $file $results/eco_lumped.spef $merged >@ stdout
    read_spef -corner $corner $merged
    file delete $merged
  }
  round_log "[llength $lumped] nets changed or made by the repairs, $written of them with lumped parasitics"
  return [llength $lumped]
}

# Delay cells that stand as long-wire repeaters: HB masters on instances
# that a repair named wire*.
proc hb_repeaters {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match wire* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

if {[lump_changed_nets $signatures] > 0} {
  report_worst_slack -min -digits 1
  # The new nets had no wire before, so setup is repaired again on them.
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -verbose
  report_worst_slack -max -digits 1
}

# The hold repair times a new delay cell's output net on wire-load models,
# but the cell takes over the wire that its driver had. The kit round of
# run eco-3 put an HB4xp67 between the input m_axi_rvalid and its port
# buffer: the flow read 115.9 ps for it and +21.7 ps of setup slack at SS,
# sign-off read 187.3 ps on the 9.5 fF port wire and -116.9 ps. The nets of
# the ports therefore take no delay cell (the port buffers' other side
# does), and the hold repair keeps a setup margin of ECO_HOLD_SETUP_MARGIN
# ps (default 40) on the paths it delays. A probe on that round's repaired
# database, with hold59379 removed and the port nets closed, put the delay
# cell behind the port buffer and kept 111.3 ps of setup on the port.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
set hold_setup_margin 40
if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] && $::env(ECO_HOLD_SETUP_MARGIN) ne ""} {
  set hold_setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
}
round_log "[llength $port_nets] port nets closed to the hold repair, setup margin $hold_setup_margin ps"
round_log "[hb_repeaters] HB delay cells stand as long-wire repeaters before the hold repair"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $hold_setup_margin -verbose
round_log "[hb_repeaters] HB delay cells stand as long-wire repeaters after the hold repair"

# The nets that the hold repair made get lumped wires too, and the design
# repair runs again with the HB cells barred, so that a long wire that the
# hold repair left behind a delay cell gets a buffer that can drive it
# (the fix round of run lay-4 still found 126 slew misses, and its
# database kept 108 HB repeaters of over 50 um). The hold repair then runs
# once more with the HB cells barred, for what the design repair sped up.
lump_changed_nets $signatures
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
round_log "[hb_repeaters] HB delay cells stand as long-wire repeaters after the second design repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $hold_setup_margin -verbose
foreach net $port_nets {
  $net setDoNotTouch 0
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_step eco_1_repair

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Cells that kept their master are locked, so only new and resized ones
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    continue
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
save_step eco_2_place

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A Vt swap keeps the footprint and the pin shapes, so its nets keep their
# wires. Any other change of master, a move or a new pin list reroutes the
# net.
set new_cells 0
set changed_cells 0
set swapped_cells 0
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    incr new_cells
  } elseif {[dict get $masters $name] eq $master && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  } elseif {[footprint [dict get $masters $name]] eq [footprint $master] && [dict get $locations $name] eq [$inst getLocation]} {
    incr swapped_cells
    continue
  } else {
    incr changed_cells
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
round_log "$new_cells new cells, $changed_cells resized or moved, $swapped_cells Vt swaps in place"
round_log "[dict size $touched] nets touched by the edits"

# Nets that the routing before the round left with violations are rerouted
# too. A non-default rule on them is dropped, because the trunk's double
# width gave Rect Only markers at its jogs on M4 and M5 that the router could
# not clear (pass-3).
if {[info exists ::env(ECO_DRC_REPORT)]} {
  set drc_report $::env(ECO_DRC_REPORT)
} else {
  set drc_report [file dirname $::env(REPORTS_DIR)]/base/5_route_drc.rpt
}
if {![file isfile $drc_report]} {
  error "eco: $drc_report does not exist"
}
set source [open $drc_report]
set violating [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $source]] {
  dict set violating $name 1
}
close $source
# The report names the nets as routed. The finishing step later renames a
# net that carries an instance's name by adding _net, as the tree's are.
set relaxed 0
set unfound {}
foreach name [dict keys $violating] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet ${name}_net]
  }
  if {$net eq "NULL"} {
    lappend unfound $name
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  dict set touched $name $net
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
if {[llength $unfound] > 0} {
  error "eco: [llength $unfound] nets of $drc_report are not in the database, first [lindex $unfound 0]"
}
round_log "[dict size $violating] nets in [file tail $drc_report], $relaxed of them without their non-default rule"

# Neighbours' pin vias and patches next to a new cell broke spacing to its
# pins, and the router could then not rip those nets up without guides
# (DRT-1231 in the first pass-2 round). Every net with a pin on a cell that
# abuts a changed cell, or lies within 0.3 um of it in the same or a
# touching row, is rerouted too, on the guides of its original global
# route. A reach of a micron took in 27,427 nets and left 129,093
# violations after the first iteration. Clock nets stay as they are: the
# kit round of run eco-3 rerouted 85 leaf clock nets so, and a scan link
# under one of them (fill_data[126] to fill_data[124]) went from +19.3 ps
# of hold at FF on the fix round's database to -11.4 ps, on a path that the
# round did not touch and its hold repair did not see.
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set reach [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match FILLER* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  set y_low [$box yMin]
  set y_high [$box yMax]
  for {set bx [expr {$x_low / $bin - 1}]} {$bx <= $x_high / $bin} {incr bx} {
    for {set by [expr {$y_low / $bin - 1}]} {$by <= $y_high / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach other [dict get $bins $bx,$by] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high ||
            [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]] &&
              [$net getSigType] ne "CLOCK" && [llength [$net getGuides]] > 0} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
round_log "$neighbours neighbour nets added, [dict size $touched] nets to reroute"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental

# The global router drops the detailed wires of every net on a cell that
# changed master, Vt swaps too (165 nets open at sign-off after the margin
# step of run eco-2), so those nets are rerouted as well.
set dropped 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name] || ![dict exists $wires $name]} {
    continue
  }
  if {[dict get $wires $name] ne "none" && [$net getWire] eq "NULL"} {
    dict set touched $name $net
    incr dropped
  }
}
round_log "$dropped nets lost their wires in the global router, [dict size $touched] nets to reroute"

# A touched net that had no guides before the round, because an earlier
# round kept guides only on its own rerouted nets, gets none from the
# incremental global route. A plain global route skips every net that has
# wires, so it routes exactly the touched nets, which have none now (14 s
# for the 38 of the kit round's first tries in run eco-2).
set bare 0
foreach net [dict values $touched] {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr bare
  }
}
if {$bare > 0} {
  global_route
  round_log "$bare touched nets without guides routed globally"
}

set unguided {}
foreach net [dict values $touched] {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] touched nets have no global route guides, first [lrange $unguided 0 4]"
}

# Guides stay in the database after routing, and the detailed router
# reroutes every net that has them (4.8 million violations halfway through
# the first iteration of the pass-2 ECO). Only the rerouted nets keep
# theirs. The others' guides are kept aside for a retry.
set saved_guides [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    incr guides [llength [$net getGuides]]
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
                     [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] > 0} {
    dict set saved_guides [$net getName] $boxes
    $net clearGuides
  }
}
round_log "$guides guides kept on the rerouted nets"
save_step eco_3_grt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# ECO_ROUTE chooses how much is rerouted:
#  incremental  only the nets above keep guides and lose their wires.
#  full         every signal net loses its wires and routes again on its
#               guides, the untouched nets on those of the first global route.
#
# Incremental routing can stop on a pin without an access point (DRT-1231)
# on a net that it was not given: the router rips up an untouched neighbour
# in a later iteration and finds no access point for it, because the net
# has no guides. Such a stop ends the round, and the make recipe runs it
# again with ECO_ROUTE=full in a new session. A second detailed_route in
# the same session keeps the router's state of the first: the second fix
# round of run eco-2 restarted in full after its stop and ended with the
# 6,051 markers of the stopped routing's iteration 1, which the router did
# not touch after its fifth iteration. Markers that a routing leaves are
# cleared in a session of their own too, by flow/eco_cleanup.tcl.
#
# The router keeps about a quarter of the die's workers in memory whatever
# the number of nets or threads (42 GB at 20% of the first iteration for
# 30,000 nets), so nothing else of size may run beside this step.
set route_mode incremental
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) ne ""} {
  set route_mode $::env(ECO_ROUTE)
}
if {$route_mode ni {incremental full}} {
  error "eco: ECO_ROUTE must be incremental or full, not $route_mode"
}
proc restore_guides {net} {
  if {![dict exists $::saved_guides [$net getName]]} {
    return
  }
  foreach entry [dict get $::saved_guides [$net getName]] {
    lassign $entry layer via_layer x_low y_low x_high y_high
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
  }
  dict unset ::saved_guides [$net getName]
}

# Full routing: every net gets its guides back and loses its wires. The
# clock trunk's rule of the database before the round may still be the
# double width of pass-3, which left Rect Only markers at the trunk's jogs,
# so its width goes back to the layers' default and only the double spacing
# stays (the rule of flow/cts_pre.tcl since then).
proc prepare_full_route {} {
  set block [ord::get_db_block]
  set ndr [$block findNonDefaultRule clock_trunk]
  set narrowed 0
  if {$ndr ne "NULL"} {
    foreach layer [[[ord::get_db] getTech] getLayers] {
      set rule [$ndr getLayerRule $layer]
      if {$rule eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      if {[$rule getWidth] != [$layer getWidth]} {
        $rule setWidth [$layer getWidth]
        incr narrowed
      }
    }
  }
  set destroyed 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    restore_guides $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
    dict set ::touched [$net getName] $net
  }
  if {$unguided > 0} {
    error "eco: $unguided nets have no global route guides for the full routing"
  }
  round_log "full routing: $destroyed nets lose their wires, $narrowed trunk layer rules back to default width"
}

if {$route_mode eq "full"} {
  prepare_full_route
}

# The routing ends after its tenth iteration. The kit round of run eco-3
# held 100 markers from its ninth iteration on, and its eleventh (the
# router's "stubborn tiles" pass) grew from 26 to 44 GB in a few minutes
# and was stopped; eco-2's fix round kept its 2 markers from the seventh
# to the twentieth iteration.
set ::eco_end_iteration 10
source $::env(BLOCK_ROOT)/flow/drt_guard.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 \
                  -droute_end_iter $::eco_end_iteration]
set route_log $::env(LOG_DIR)/5_4_eco.log
set route_start [clock seconds]
if {[catch {detailed_route {*}$route_args} message]} {
  round_log "detailed routing ($route_mode) stopped after [expr {[clock seconds] - $route_start}] s: $message"
  error $message
}
round_log "detailed routing ($route_mode) took [expr {[clock seconds] - $route_start}] s"
save_step eco_4_detail

set rerouted 0
set rerouted_untouched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $wires $name] || [dict get $wires $name] ne [wire_signature $net]} {
    incr rerouted
    if {![dict exists $touched $name]} {
      incr rerouted_untouched
    }
  }
}
round_log "$rerouted nets have new wires, $rerouted_untouched of them untouched by the edits"
save_step eco_4_route

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# The flow's filler list holds the Vt flavours that the run step loaded, and
# the placer wants a filler of each implant next to it (DPL-0050 on the
# SLVT clock cells), so the SL fillers are added.
set fillers {}
foreach filler $::env(FILL_CELLS) {
  foreach flavour {L R SL} {
    set name [regsub {_ASAP7_75t_(L|R|SL)$} $filler _ASAP7_75t_$flavour]
    if {[lsearch -exact $fillers $name] < 0 && [[ord::get_db] findMaster $name] ne "NULL"} {
      lappend fillers $name
    }
  }
}
filler_placement $fillers
global_connect
check_placement
round_log "round done in [expr {[clock seconds] - $round_start}] s"

# The untouched nets get their guides back, so that the next round finds
# a global route for any net it reroutes (the kit round of run eco-2 found
# 2,576 neighbours without one on the fix round's database).
foreach name [dict keys $saved_guides] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
    restore_guides $net
  }
}

write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
