# ============================================================================
# cts_pre.tcl    Clock port buffers, core clock trunk and leaf drivers
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock wire estimate
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The port's driver would otherwise charge the wire to the tree's root,
# which sits near the middle of the core, and lose about 60 ps at SS.
set port_master [$db findMaster BUFx16f_ASAP7_75t_L]
foreach clock {core_clk ctl_clk} {
  set port_net [$block findNet $clock]
  set buffer [odb::dbInst_create $block $port_master ${clock}_port_buffer]
  set tree_net [odb::dbNet_create $block ${clock}_tree]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net

  set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set x [expr {[$core xMin] + 2 * $units}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------------

# Macro outlines with their halo, in database units. The hook is sourced
# inside a procedure, so the list is global.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] - 2 * $units}] [expr {[$box yMin] - 2 * $units}] \
                              [expr {[$box xMax] + 2 * $units}] [expr {[$box yMax] + 2 * $units}]]
  }
}

# A point inside a macro moves sideways to the nearer channel, because the
# macros are narrow and tall.
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Sinks as {iterm x y ?weight?}, split at the weighted median of the longer
# side until no group weighs more than limit or spans more than span (half
# perimeter). The weight defaults to 1.
proc split_sinks {sinks limit span} {
  set count [llength $sinks]
  set weights [lmap sink $sinks {expr {[llength $sink] > 3 ? [lindex $sink 3] : 1.0}}]
  set total [tcl::mathop::+ {*}$weights]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($total <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set parts [expr {max(2, int(ceil($total / $limit)))}]
  set target [expr {$total * ($parts / 2) / $parts}]
  set sum 0.0
  set cut 0
  foreach sink $sorted {
    set sum [expr {$sum + ([llength $sink] > 3 ? [lindex $sink 3] : 1.0)}]
    incr cut
    if {$sum >= $target} {
      break
    }
  }
  set cut [expr {min(max($cut, 1), $count - 1)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
                 [split_sinks [lrange $sorted $cut end] $limit $span]]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Core clock leaf drivers
# ----------------------------------------------------------------------------

# Every register is one cell from a trunk tap: free registers through a
# buffer, gated registers through a copy of their clock gate placed among
# them. The gate then stands in for the leaf buffer, so gated and free
# registers see the same number of stages.
set free_limit   32
set gated_limit  24
set leaf_span    [expr {30 * $units}]
set leaf_master  [$db findMaster BUFx16f_ASAP7_75t_L]
set gate_master  [$db findMaster ICGx8DC_ASAP7_75t_L]
set root_net     [$block findNet core_clk_tree]

set free_sinks {}
set gates {}
set macro_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isBlock]} {
    lappend macro_pins $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    lappend free_sinks [list $iterm $x $y]
  }
}

# Leaf drivers as {inst input_iterm}
set leaves {}

set index 0
foreach group [split_sinks $free_sinks $free_limit $leaf_span] {
  set buffer [odb::dbInst_create $block $leaf_master core_clk_leaf_$index]
  set net [clock_net core_clk_leaf_$index]
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  place_at $buffer {*}[centroid $group]
  lappend leaves [list $buffer [$buffer findITerm A]]
  incr index
}
set free_leaves $index

# The first group keeps the original gate and net, the others get copies
# with the same enable and test enable.
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set groups [split_sinks [sinks_of $gated_net] $gated_limit $leaf_span]
  place_at $gate {*}[centroid [lindex $groups 0]]
  lappend leaves [list $gate [$gate findITerm CLK]]
  set part 1
  foreach group [lrange $groups 1 end] {
    set name [$gate getName]_leaf_$part
    set copy [odb::dbInst_create $block $gate_master $name]
    set net [clock_net ${name}_clock]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$copy findITerm ENA] connect $enable
    [$copy findITerm SE] connect $test_enable
    [$copy findITerm GCLK] connect $net
    place_at $copy {*}[centroid $group]
    lappend leaves [list $copy [$copy findITerm CLK]]
    incr part
    incr copies
  }
}

# Each macro gets a buffer of its own beside its clock pin, because its
# 25 fF pin would slow a register leaf.
foreach pin $macro_pins {
  set macro [$pin getInst]
  set box [$macro getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name core_clk_macro_$index
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set net [clock_net $name]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 4 * $units}]
  } else {
    set x [expr {[$box xMax] + 3 * $units}]
  }
  set y [expr {min($pin_y, [$core yMax] - 2 * $units)}]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend leaves [list $buffer [$buffer findITerm A]]
  incr index
}
puts [format "cts_pre: %d free leaf buffers, %d gates with %d copies, %d macro buffers" \
  $free_leaves [llength $gates] $copies [llength $macro_pins]]

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------

# An H-tree from the core's center, halving the longer side of its region
# at each level. Level 0 is the center and the last level holds the taps.
set trunk_levels  5
set trunk_master  [$db findMaster BUFx16f_ASAP7_75t_L]

set regions [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set level_regions [list $regions]
for {set level 1} {$level <= $trunk_levels} {incr level} {
  set next {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      set middle [expr {($x0 + $x1) / 2}]
      lappend next [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]
    } else {
      set middle [expr {($y0 + $y1) / 2}]
      lappend next [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]
    }
  }
  set regions $next
  lappend level_regions $regions
}

# Leaf drivers go to the nearest tap region.
set tap_leaves [dict create]
foreach leaf $leaves {
  lassign [[lindex $leaf 0] getLocation] x y
  set best 0
  set best_distance 1e18
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set distance [expr {abs($x - ($x0 + $x1) / 2.0) + abs($y - ($y0 + $y1) / 2.0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set pin [lindex $leaf 1]
  set weight [expr {[[$pin getMTerm] getName] eq "CLK" ? 2.5 : 1.0}]
  dict lappend tap_leaves $best [list $pin $x $y $weight]
}

proc connect_loads {net loads} {
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# A tap region with many leaves gets several tap buffers side by side, each
# at the middle of its own leaves, so every tap drives a similar load. A
# clock gate's pin (5.7 fF) weighs 2.5 buffer pins.
set tap_limit 7
set loads [dict create]
set taps 0
dict for {index region_leaves} $tap_leaves {
  set part 0
  foreach group [split_sinks $region_leaves $tap_limit 1e9] {
    set name core_clk_tap_${index}_$part
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set net [clock_net $name]
    [$buffer findITerm Y] connect $net
    connect_loads $net [lmap leaf $group {lindex $leaf 0}]
    place_at $buffer {*}[centroid $group]
    dict lappend loads $index [$buffer findITerm A]
    incr part
    incr taps
  }
}

# Inner nodes are built from the bottom up, and a node whose regions hold
# no load is left out. Each branch of a node gets a buffer of its own at the
# node, so that no buffer drives both halves of the H, and a branch with more
# than node_limit loads gets one buffer for each group of them.
set node_limit 6
for {set level [expr {$trunk_levels - 1}]} {$level >= 0} {incr level -1} {
  set parent_loads [dict create]
  set index 0
  foreach region [lindex $level_regions $level] {
    lassign $region x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set part 0
    foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      if {![dict exists $loads $child]} {
        continue
      }
      set placed {}
      foreach iterm [dict get $loads $child] {
        lappend placed [list $iterm {*}[lrange [[$iterm getInst] getLocation] 0 1]]
      }
      foreach group [split_sinks $placed $node_limit 1e9] {
        set name core_clk_trunk_${level}_${index}_$part
        set buffer [odb::dbInst_create $block $trunk_master $name]
        set net [clock_net $name]
        [$buffer findITerm Y] connect $net
        connect_loads $net [lmap load $group {lindex $load 0}]
        place_at $buffer $x $y
        dict lappend parent_loads $index [$buffer findITerm A]
        incr part
      }
    }
    incr index
  }
  set loads $parent_loads
}
connect_loads $root_net [dict get $loads 0]
puts "cts_pre: core_clk trunk of $trunk_levels levels, $taps tap buffers in [dict size $tap_leaves] regions"
