# ============================================================================
# cts_post.tcl    SRAM clocks, control clock balance, timing repair
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Buffers of the tree below a net
proc tree_buffers {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend buffers $inst
        lappend pending $output
      }
    }
  }
  return $buffers
}

# Leaf buffers drive at least one register clock pin
proc is_leaf {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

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
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pin, in parallel with
# the nearest register leaf, because its 25 fF pin would slow that leaf.
set index 0
foreach {macro_name root_name} $::macro_clock_pins {
  set macro [$block findInst $macro_name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set root [$block findNet ${root_name}_tree]
  if {$root eq "NULL"} {
    set root [$block findNet $root_name]
  }
  set best ""
  set best_distance 1e18
  foreach buffer [tree_buffers $root] {
    if {![is_leaf $buffer]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer below $root_name for $macro_name"
  }
  set parent [[$best findITerm A] getNet]
  set x [expr {$pin_x - 3 * $units}]
  set net [add_buffer $leaf_master macro_clock_buffer_$index $parent $x $pin_y]
  $pin connect $net
  puts [format "cts_post: %-40s beside %-28s %6.1f um" $macro_name [$best getName] \
    [expr {$best_distance / double($units)}]]
  incr index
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
# Control clock balance
# ----------------------------------------------------------------------------

# The control tree has 170 sinks and comes out 150 ps faster than the core
# tree. Both clocks are related, so delay buffers are added at its root
# until the middles of the two latency ranges are within 15 ps, to keep
# hold repair off the crossings.
set port_buffer [$block findInst ctl_clk_port_buffer]
set stages 0
while {[latency_middle core_clk] - [latency_middle ctl_clk] > 15 && $stages < 16} {
  set tree_net [[$port_buffer findITerm Y] getNet]
  lassign [$port_buffer getLocation] x y
  set loads {}
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set net [add_buffer $delay_master ctl_clk_delay_$stages $tree_net [expr {$x + 2 * $units}] $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  incr stages
}
puts [format "cts_post: %d delay stages on ctl_clk, latency middles %.1f and %.1f ps" \
  $stages [latency_middle core_clk] [latency_middle ctl_clk]]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
global_connect
