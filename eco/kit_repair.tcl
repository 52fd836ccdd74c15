# ============================================================================
# kit_repair.tcl    Kit update: SLVT swaps ahead of the round's repair
# ============================================================================

# Sourced at the end of kit_edits.tcl, inside the round's hook proc.

# The specification's SLVT limit, as a share of the cells
set ::kit_slvt_limit 25.0

proc kit_slvt_share {} {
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

# ----------------------------------------------------------------------------
# SLVT in the session
# ----------------------------------------------------------------------------

set ::kit_slvt_free 0
foreach lib_cell [get_lib_cells -quiet */*_ASAP7_75t_SL] {
  if {![get_property $lib_cell dont_use]} {
    incr ::kit_slvt_free
  }
}
if {$::kit_slvt_free == 0} {
  error "kit_repair: every SLVT Liberty cell is marked dont-use"
}
puts "kit_repair: $::kit_slvt_free SLVT Liberty cells not marked dont-use"

# ----------------------------------------------------------------------------
# Vt swaps on the failing paths
# ----------------------------------------------------------------------------

# repair_design runs first, because once repair_timing has run in the
# session it builds trees from the database's global routes, and one net on
# the scan enable reaches only 1 of its 22 pins there (RSZ-0074). The
# round's own repair_design then adds no cell.
set kit_slew_margin $::env(SLEW_MARGIN)
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
  set kit_slew_margin $::env(ECO_SLEW_MARGIN)
}
repair_design -slew_margin $kit_slew_margin -cap_margin $kit_slew_margin -verbose

# Only Vt swaps run here, because they keep the footprint and the wires.
# The round's own repair then sizes and buffers what is left.
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -verbose
report_worst_slack -max -digits 1

set ::kit_slvt_percent [kit_slvt_share]
puts [format "kit_repair: SLVT %.2f%% of the cells after the swaps" $::kit_slvt_percent]
if {$::kit_slvt_percent > $::kit_slvt_limit} {
  error [format "kit_repair: SLVT at %.2f%% is over %.0f%%" $::kit_slvt_percent $::kit_slvt_limit]
}
