# ============================================================================
# eco_margin.tcl    Vt swaps for the kit update's setup margin
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MARGIN_IN).odb $::env(MARGIN_IN).sdc

set ::clock_tree_built 1
source $::env(BLOCK_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set margin_start [clock seconds]

proc margin_log {text} {
  puts "margin: $text"
}

# ----------------------------------------------------------------------------
# Libraries and dont-use
# ----------------------------------------------------------------------------

source $::env(BLOCK_ROOT)/flow/read_slvt.tcl

set_dont_use $::env(DONT_USE_CELLS)

# The kit update removes its banned masters again, so a swap into one of
# them would buy margin that the kit round takes back.
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  set kit_dir $::env(KIT_DIR)
} else {
  set kit_dir [file normalize $::env(BLOCK_ROOT)/build/kit]
}
if {![file isfile $kit_dir/dont_use.tcl]} {
  error "margin: $kit_dir/dont_use.tcl is missing (run scripts/kit_update.py)"
}
source $kit_dir/dont_use.tcl
margin_log "[llength $kit_banned_masters] banned masters of the kit update set dont-use"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Slow reads the database extracted with the kit update's raised M2 to M5
# rules, fast the stock extraction. Both come from sessions of their own,
# because extract_parasitics drops the router's patches from the database
# that this step saves.
set spef_files [dict create slow $::env(MARGIN_SPEF_SLOW) fast $::env(MARGIN_SPEF_FAST)]
dict for {corner file} $spef_files {
  if {![file isfile $file]} {
    error "margin: $file does not exist"
  }
  read_spef -corner $corner $file
  margin_log "$corner parasitics from $file"
}

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------

# The sums are kept per scene, because the raised RC also moves hold at
# slow, and only fast counts for hold here. A path found is read before the
# next search, which frees it.
proc timing_state {scene path_delay} {
  set worst_path [lindex [find_timing_paths -path_delay $path_delay -scenes $scene \
                            -sort_by_slack -group_path_count 1] 0]
  if {$worst_path eq ""} {
    error "margin: no $path_delay path at $scene"
  }
  set worst [get_property $worst_path slack]
  set total 0.0
  set failing {}
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scene \
                  -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max 0.0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      lappend failing [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $total $failing]
}

proc state_text {state} {
  lassign $state worst total failing
  return [format "WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $worst $total [llength $failing]]
}

set setup_before [timing_state slow max]
set hold_before [timing_state fast min]
margin_log "slow setup before: [state_text $setup_before]"
margin_log "fast hold before:  [state_text $hold_before]"

# ----------------------------------------------------------------------------
# Reference state
# ----------------------------------------------------------------------------

proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set slvt_before [slvt_share]

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------

# The swaps aim 20 ps above zero at the raised RC. Most of it covers the
# what-if check, which read the worst setup slack 10 to 12 ps lower than
# this step on pass-3's swapped database. The rest is left for the kit
# round's replacement of the banned XOR and XNOR cells.
set setup_margin 20
if {[info exists ::env(MARGIN_SETUP)] && $::env(MARGIN_SETUP) ne ""} {
  set setup_margin $::env(MARGIN_SETUP)
}

# The global router's database callback stops the session on the first
# swap (addDirtyNet) unless its incremental mode is open. Closing it routes
# the swapped cells' nets globally again and drops their detailed wires
# (165 nets open at sign-off in run eco-2).
# Hold delay cells share a Liberty footprint with buffers, and a swap would
# take away the delay that hold repair put there, so they are held.
set delay_cells {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend delay_cells $inst
  }
}
margin_log "[llength $delay_cells] hold delay cells held"

set repair_start [clock seconds]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -verbose
global_route -end_incremental
foreach inst $delay_cells {
  $inst setDoNotTouch 0
}
margin_log "repair took [expr {[clock seconds] - $repair_start}] s"

# ----------------------------------------------------------------------------
# Footprints and places
# ----------------------------------------------------------------------------

set swaps 0
set broken {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend broken "$name is new ($master)"
    continue
  }
  set before [dict get $masters $name]
  dict unset masters $name
  if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
    lappend broken "$name moved"
  }
  if {$before eq $master} {
    continue
  }
  if {[footprint $before] ne [footprint $master]} {
    lappend broken "$name changed from $before to $master"
    continue
  }
  incr swaps
}
foreach name [dict keys $masters] {
  lappend broken "$name was removed"
}
if {[llength $broken] > 0} {
  foreach line [lrange $broken 0 9] {
    margin_log "FAIL $line"
  }
  error "margin: [llength $broken] instances lost their footprint or place, first: [lindex $broken 0]"
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The specification's SLVT limit, as a share of the cells
set slvt_limit 25.0

set slvt_after [slvt_share]
margin_log [format "%d Vt swaps, SLVT %.2f%% of the cells before, %.2f%% after" \
              $swaps $slvt_before $slvt_after]
if {$slvt_after > $slvt_limit} {
  error [format "margin: SLVT at %.2f%% is over %.0f%%" $slvt_after $slvt_limit]
}

# ----------------------------------------------------------------------------
# Setup at slow and hold at fast
# ----------------------------------------------------------------------------

set setup_after [timing_state slow max]
set hold_after [timing_state fast min]
margin_log "slow setup after:  [state_text $setup_after]"
margin_log "fast hold after:   [state_text $hold_after]"

# The step repairs no hold, so a worse fast hold stops it. The worst slack
# may drop by up to 2 ps, but no endpoint that met hold may fail.
set hold_allowance 2.0
set hold_worst_before [lindex $hold_before 0]
set hold_worst_after [lindex $hold_after 0]
set failing_before [dict create]
foreach pin [lindex $hold_before 2] {
  dict set failing_before $pin 1
}
set newly_failing {}
foreach pin [lindex $hold_after 2] {
  if {![dict exists $failing_before $pin]} {
    lappend newly_failing $pin
  }
}
if {$hold_worst_after < $hold_worst_before - $hold_allowance ||
    ($hold_worst_before >= 0 && $hold_worst_after < 0) || [llength $newly_failing] > 0} {
  margin_log [format "FAIL fast hold WNS %.1f ps after, %.1f ps before, %d endpoints newly failing, first %s" \
                $hold_worst_after $hold_worst_before [llength $newly_failing] [lindex $newly_failing 0]]
  error "margin: the swaps made hold at fast worse"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

margin_log "step done in [expr {[clock seconds] - $margin_start}] s"

# The global router of this session dropped the wires of the swapped cells'
# nets, so flow/eco_margin_apply.py carries the swaps over to the round's
# database.
write_db $::env(RESULTS_DIR)/5_5_margin.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
