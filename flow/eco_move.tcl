# ============================================================================
# eco_move.tcl    New cells under markers that the cleanup left, moved away
# ============================================================================

# The kit round of run eco-5 left two M2 shorts after both cleanup passes,
# each at the pin of a long-wire repeater that the round had put under a
# net it did not touch (wire60143 under read_data[22] of bank 0's macro 3,
# wire60149 under bank_write_data[95]). Both passes rerouted the two nets
# of each short, and the router made the same short again at the same pin.
# This session moves each cell that the pre-update database does not have
# and that a marker's box touches four rows away from the macros' side,
# legalizes it with every other cell locked, and destroys the wires of the
# moved cells' nets and clears the guides of the markers' nets. The
# cleanup's first pass (flow/eco_cleanup.tcl, in a session of its own)
# then routes those nets globally and in detail.
#
# ECO_MOVE_BEFORE names the pre-update final database. A marker that
# touches no new cell stops the step, since moving it would change a cell
# of that database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(BLOCK_ROOT)/flow/eco_markers.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file isfile $report]} {
  error "eco_move: $report does not exist"
}
set markers [drc_markers $report]
if {[llength $markers] == 0} {
  puts "eco_move: no markers in [file tail $report], nothing to move"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit 0
}

set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(ECO_MOVE_BEFORE)
set before [[$before_db getChip] getBlock]

# ----------------------------------------------------------------------------
# Cells to move
# ----------------------------------------------------------------------------

set moved [dict create]
set marker_nets [dict create]
foreach marker $markers {
  lassign $marker sources box
  foreach source $sources {
    if {[regexp {^net:(\S+)$} $source match name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set marker_nets $name $net
      }
    }
  }
  lassign $box x0 y0 x1 y1
  set x_low [expr {round($x0 * $unit)}]
  set y_low [expr {round($y0 * $unit)}]
  set x_high [expr {round($x1 * $unit)}]
  set y_high [expr {round($y1 * $unit)}]
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] < $x_low || [$inst_box xMin] > $x_high ||
        [$inst_box yMax] < $y_low || [$inst_box yMin] > $y_high} {
      continue
    }
    if {[$before findInst [$inst getName]] ne "NULL"} {
      continue
    }
    dict set moved [$inst getName] $inst
    incr found
  }
  if {$found == 0} {
    error "eco_move: the marker at $box touches no cell that the kit round added"
  }
}
puts "eco_move: [llength $markers] markers, [dict size $moved] new cells to move: [dict keys $moved]"

# ----------------------------------------------------------------------------
# Move and legalize
# ----------------------------------------------------------------------------

# The markers lie by the north macros' pins, so the cells move four rows
# south, and the legalizer takes the nearest free site from there. Every
# other cell is locked, so nothing else moves.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $moved [$inst getName]]} {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
dict for {name inst} $moved {
  set location [$inst getLocation]
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - 4 * $row_height}]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
dict for {name inst} $moved {
  set location [$inst getLocation]
  puts [format "eco_move: %s now at (%.3f, %.3f)" $name \
          [expr {[lindex $location 0] / double($unit)}] [expr {[lindex $location 1] / double($unit)}]]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set rerouted 0
dict for {name inst} $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    incr rerouted
  }
}
# The markers' nets lose their guides, so that the cleanup routes them
# globally again with the moved cells' nets.
dict for {name net} $marker_nets {
  $net clearGuides
}
puts "eco_move: $rerouted nets of the moved cells lose their wires, [dict size $marker_nets] marker nets their guides"

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

# Fillers of each Vt flavour, as in flow/eco_round.tcl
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
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
