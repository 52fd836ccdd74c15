# ============================================================================
# eco_slew.tcl    Vt swaps on the drivers of slew misses at the raised RC
# ============================================================================

# Run by flow/flow.mk (stage eco-slew) on the closure round's database after
# its margin step, and by eco/eco.mk (stage kit-slew) on the kit round's
# routed database after its move step, each with the parasitics that
# scripts/cap_whatif.tcl extracted from it with the kit update's raised M2
# to M5 rules. Those rules have one process corner, so the kit step reads
# the same SPEF at slow and fast, as at the kit-update sign-off, whose
# corners all read the raised rules.
#
# A cell pin whose slew at slow is over the Liberty limit less the step's
# margin has its net's driver swapped to the next faster Vt of the same
# footprint (R to L, L to SL). A swap keeps the cell's place and pins, so no
# wire moves. It stays only if it lowers the pin's slew and leaves the worst
# setup at slow and hold at fast no lower than before or than the floors
# below. The step does not insert or resize: a pin that no swap brings under
# the limit is printed, and sign-off judges it.
#
# Run eco-5's kit round left one such pin, _092100_/C1 at 320.8 ps against
# 320 ps, at the end of a 182 um net driven by an RVT buffer, after its
# repair_design, which reads wire-load models for the nets it changes
# (EST-0027), had reported it among 8 slew misses that it did not mend.
#
# Output ports are left out: sign-off judges their slew with the port loads
# of the locked limits, not with the flow's SDC loads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLEW_IN).odb $::env(SLEW_IN).sdc

set ::clock_tree_built 1
source $::env(BLOCK_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set slew_start [clock seconds]

proc slew_log {text} {
  puts "slew: $text"
}

# ----------------------------------------------------------------------------
# Libraries and dont-use
# ----------------------------------------------------------------------------

source $::env(BLOCK_ROOT)/flow/read_slvt.tcl

set_dont_use $::env(DONT_USE_CELLS)
if {![info exists ::env(KIT_DIR)] || ![file isfile $::env(KIT_DIR)/dont_use.tcl]} {
  error "slew: KIT_DIR/dont_use.tcl is missing (run scripts/kit_update.py)"
}
source $::env(KIT_DIR)/dont_use.tcl
slew_log "[llength $kit_banned_masters] banned masters of the kit update set dont-use"

proc usable_master {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  if {[lsearch -exact $::kit_banned_masters $name] >= 0} {
    return 0
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef $::env(SLEW_SPEF)
if {![file isfile $spef]} {
  error "slew: $spef does not exist"
}
# The pre-update database's step (stage eco-slew) reads the stock rules'
# extraction at fast, SLEW_SPEF_FAST, as the margin step does for hold.
set spef_fast $spef
if {[info exists ::env(SLEW_SPEF_FAST)] && $::env(SLEW_SPEF_FAST) ne ""} {
  set spef_fast $::env(SLEW_SPEF_FAST)
  if {![file isfile $spef_fast]} {
    error "slew: $spef_fast does not exist"
  }
}
read_spef -corner slow $spef
read_spef -corner fast $spef_fast
slew_log "slow parasitics from $spef, fast from $spef_fast"

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------

proc worst_slack {scene path_delay} {
  set path [lindex [find_timing_paths -path_delay $path_delay -scenes $scene \
                      -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "slew: no $path_delay path at $scene"
  }
  return [get_property $path slack]
}

# Floors in ps: a swap may not take the worst slack below the smaller of its
# value before the step and these.
set setup_floor 0.0
set hold_floor 2.0

set setup_before [worst_slack slow max]
set hold_before [worst_slack fast min]
slew_log [format "worst setup at slow %.1f ps, worst hold at fast %.1f ps before" \
            $setup_before $hold_before]
set setup_min [expr {min($setup_before, $setup_floor)}]
set hold_min [expr {min($hold_before, $hold_floor)}]

# ----------------------------------------------------------------------------
# Slew misses
# ----------------------------------------------------------------------------

# The step's margin in percent of the Liberty limit (320 ps at SS).
set margin 5.0
if {[info exists ::env(SLEW_STEP_MARGIN)] && $::env(SLEW_STEP_MARGIN) ne ""} {
  set margin $::env(SLEW_STEP_MARGIN)
}

# report_check_types prints one line for each pin over its limit. The
# limit that it reads is lowered by the margin with set_max_transition,
# which tightens the Liberty's and never loosens it. Every line of the
# report is either known or parsed; any other line stops the step.
proc check_text {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  return [sta::redirect_string_end]
}

proc slew_misses {target} {
  set_max_transition $target [current_design]
  set misses {}
  foreach line [split [check_text] \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^Scene: } $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} \
            $line -> pin limit slew slack]} {
      error "slew: unparsed report line: $line"
    }
    lappend misses [list $pin $slew $limit]
  }
  return $misses
}

# A limit that every driven pin breaks shows that the report's text is
# caught: no text then stops the step rather than read as no miss.
if {[llength [slew_misses 0.001]] == 0} {
  error "slew: no text caught from report_check_types"
}

set liberty_limit 320.0
set target [expr {$liberty_limit * (1.0 - $margin / 100.0)}]
set misses {}
foreach miss [slew_misses $target] {
  lassign $miss pin slew limit
  if {[string first / $pin] < 0} {
    continue
  }
  lappend misses $miss
}
slew_log [format "%d cell pins over %.1f ps at slow (%.1f%% under %.0f ps)" \
            [llength $misses] $target $margin $liberty_limit]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

proc faster_masters {master_name} {
  set base [footprint $master_name]
  switch -glob -- $master_name {
    *_ASAP7_75t_R  { set flavours {L SL} }
    *_ASAP7_75t_L  { set flavours {SL} }
    default        { set flavours {} }
  }
  set result {}
  foreach flavour $flavours {
    set name ${base}_ASAP7_75t_$flavour
    if {[usable_master $name]} {
      lappend result $name
    }
  }
  return $result
}

proc pin_slew {pin_name} {
  return [get_property [get_pins $pin_name] slew_max]
}

set swaps {}
set left {}
foreach miss $misses {
  lassign $miss pin_name slew limit
  set net [get_nets -of_objects [get_pins $pin_name]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    lappend left "$pin_name ([llength $drivers] cell drivers)"
    continue
  }
  set inst_name [get_full_name [get_cells -of_objects $drivers]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    lappend left "$pin_name (driver $inst_name held)"
    continue
  }
  set best [pin_slew $pin_name]
  foreach name [faster_masters [[$inst getMaster] getName]] {
    set before [[$inst getMaster] getName]
    if {![$inst swapMaster [[ord::get_db] findMaster $name]]} {
      error "slew: $inst_name does not take $name"
    }
    set after [pin_slew $pin_name]
    set setup [worst_slack slow max]
    set hold [worst_slack fast min]
    if {$after < $best && $setup >= $setup_min && $hold >= $hold_min} {
      slew_log [format "%s %s to %s: %s %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
                  $inst_name $before $name $pin_name $best $after $setup $hold]
      set best $after
      lappend swaps $inst_name
      if {$after <= $target} {
        break
      }
    } else {
      $inst swapMaster [[ord::get_db] findMaster $before]
      slew_log [format "%s to %s refused: %s %.1f ps, setup %.1f ps, hold %.1f ps" \
                  $inst_name $name $pin_name $after $setup $hold]
      break
    }
  }
  if {$best > $target} {
    lappend left [format "%s %.1f ps" $pin_name $best]
  }
}
set swaps [lsort -unique $swaps]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set remaining {}
foreach miss [slew_misses $target] {
  if {[string first / [lindex $miss 0]] >= 0} {
    lappend remaining $miss
  }
}
foreach item $left {
  slew_log "not mended: $item"
}
set setup_after [worst_slack slow max]
set hold_after [worst_slack fast min]
slew_log [format "worst setup at slow %.1f ps, worst hold at fast %.1f ps after" \
            $setup_after $hold_after]
slew_log [format "%d Vt swaps, %d cell pins over %.1f ps left, step done in %d s" \
            [llength $swaps] [llength $remaining] $target [expr {[clock seconds] - $slew_start}]]

# The swapped database is written only when something was swapped; the
# make recipe then carries the swaps onto the routed database with
# flow/eco_margin_apply.py, or copies the routed database unchanged.
if {[llength $swaps] > 0} {
  write_db $::env(RESULTS_DIR)/5_6_slew.odb
}
