# ============================================================================
# cts_post.tcl    Clock balance and timing repair
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Buffer from a net to a new net, placed at a point
proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Midpoint of the clock latency range at the registers of a clock
proc latency_middle {clock} {
  sta::with_output_to_variable report [list report_clock_latency -clock $clock]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $line -> low high]} {
      return [expr {($low + $high) / 2.0}]
    }
  }
  error "no latency line for $clock in:\n$report"
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets are set from the mean clock arrival, so the constraints are
# read again once the tree exists. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(BLOCK_FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Core clock balance
# ----------------------------------------------------------------------------

# Latest register arrival below a clock net, walking through buffers and
# clock gates. Each cell on the way is recorded with its latest register
# and its height (1 for a cell that drives registers).
proc subtree_latest {net} {
  set latest -1e30
  set height 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[string match BUF* $cell]
        || ([string match ICG* $cell] && [get_property $pin lib_pin_name] eq "CLK")} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      lassign [subtree_latest [get_nets -of_objects $output]] below below_height
      set name [get_full_name $inst]
      set ::clock_cells($name) [list $inst $below [expr {$below_height + 1}]]
      set latest [expr {max($latest, $below)}]
      set height [expr {max($height, $below_height + 1)}]
    } else {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return [list $latest $height]
}

# Taps, then leaves, whose registers are all more than 20 ps ahead of the
# latest register are moved a step down a ladder of smaller cells. This
# narrows the spread around the mean arrival that the port budgets count
# from, and never delays the latest register. The ladder stops at ICGx4DC,
# because ICGx2p67DC left 124 clock pins over the 60 ps slew limit at TT.
set balance_window 20
set slower [dict create \
  BUFx16f_ASAP7_75t_L    BUFx10_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L     BUFx8_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L      BUFx5_ASAP7_75t_L \
  ICGx8DC_ASAP7_75t_L    ICGx5p33DC_ASAP7_75t_L \
  ICGx5p33DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_L]
foreach height {2 2 1 1 1} {
  array unset ::clock_cells
  set latest [lindex [subtree_latest [get_nets core_clk_tree]] 0]
  set swaps 0
  foreach name [array names ::clock_cells] {
    lassign $::clock_cells($name) inst below cell_height
    set master [get_property $inst ref_name]
    if {$cell_height != $height || $latest - $below <= $balance_window
        || ![dict exists $slower $master]} {
      continue
    }
    [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster [dict get $slower $master]]
    incr swaps
  }
  estimate_parasitics -placement
  puts [format "cts_post: %d cells of height %d slowed, latest register %.1f ps" $swaps $height $latest]
}

# ----------------------------------------------------------------------------
# Control clock balance
# ----------------------------------------------------------------------------

# The control tree (170 registers under 17 leaves) comes out about 130 ps
# earlier than the core tree. Both clocks are related, so delay buffers are
# added ahead of its port buffer until the middles of the two latency
# ranges are within 15 ps, to keep hold repair off the crossings. The port
# buffer then still drives the tree.
set port_buffer [$block findInst ctl_clk_port_buffer]
set port_input  [$port_buffer findITerm A]
set stages 0
while {[latency_middle core_clk] - [latency_middle ctl_clk] > 15 && $stages < 16} {
  lassign [$port_buffer getLocation] x y
  set net [add_buffer $delay_master ctl_clk_delay_$stages [$port_input getNet] \
    [expr {$x + 2 * ($stages + 1) * $units}] $y]
  $port_input disconnect
  $port_input connect $net
  estimate_parasitics -placement
  incr stages
}
puts [format "cts_post: %d delay stages on ctl_clk, latency middles %.1f and %.1f ps" \
  $stages [latency_middle core_clk] [latency_middle ctl_clk]]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The copied clock gates share their enable and test enable nets, which
# now reach up to 60 gates each, so those nets are buffered first.
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
