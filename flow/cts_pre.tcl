# ============================================================================
# cts_pre.tcl    Clock port buffers, trunks, taps and leaf drivers
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock wires are estimated at M6. That matched a global route of the clock
# nets alone within 5 ps at the latest register, where M5 put the wide
# trunk about 50 ps late.
set_wire_rc -clock -layer M6

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The port's driver would otherwise charge the wire to the tree's root,
# which sits near the middle of the core, and lose about 60 ps at SS.
set port_master [$db findMaster BUFx24_ASAP7_75t_L]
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

# A point inside a macro moves to the nearest edge of that macro that lies
# outside every macro. Macros of a pair abut, so the nearer edge alone can
# land in the neighbour and push a trunk node 27 um off its place.
proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

proc clear_of_macros {x y} {
  set box [inside_macro $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set candidates [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                       [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance cx cy
    if {[inside_macro $cx $cy] eq ""} {
      return [list $cx $cy]
    }
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# M5 supply straps as {x_center y_min y_max}, in database units, for each
# supply. Trunk buffers stand on a strap pair, because their current runs
# along the M1 and M2 rails to the nearest M2-M5 vias: in run lay-4 the
# seven BUFx24 of node 4_1 stood 4.4 um from the nearest VSS strap, whose
# neighbour falls inside a macro halo, and sign-off read 2.016% of VSS
# drop at them against 2%.
set ::m5_straps [dict create VDD {} VSS {}]
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDX] >= [$wire getDY]} {
        continue
      }
      dict lappend ::m5_straps $supply \
        [list [expr {([$wire xMin] + [$wire xMax]) / 2.0}] [$wire yMin] [$wire yMax]]
    }
  }
}
foreach supply {VDD VSS} {
  if {[llength [dict get $::m5_straps $supply]] == 0} {
    error "cts_pre: no M5 strap of $supply found in the power grid"
  }
}

# The x of the supply's strap nearest to x that passes y and lies clear of
# every macro and its halo, or {} if there is none.
proc nearest_strap {supply x y} {
  set best {}
  foreach strap [dict get $::m5_straps $supply] {
    lassign $strap sx y0 y1
    if {$y < $y0 || $y > $y1 || [inside_macro $sx $y] ne ""} {
      continue
    }
    if {$best eq "" || abs($sx - $x) < abs($best - $x)} {
      set best $sx
    }
  }
  return $best
}

# A trunk buffer is centred on the middle of the VSS strap nearest to its
# node and that strap's VDD partner (0.192 um apart), so that legalization
# stacks a node's buffers over the pair.
proc place_on_strap {inst x y} {
  lassign [clear_of_macros $x $y] x y
  set vss [nearest_strap VSS $x $y]
  if {$vss ne ""} {
    set vdd [nearest_strap VDD $vss $y]
    set x $vss
    if {$vdd ne "" && abs($vdd - $vss) < [[ord::get_db_block] getDbUnitsPerMicron]} {
      set x [expr {($vss + $vdd) / 2.0}]
    }
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y)}]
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
set free_limit   24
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
# at each split. The 64 regions of the last split are 28 um by 42 um.
set trunk_splits  6
set regions [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set level_regions [list $regions]
for {set level 1} {$level <= $trunk_splits} {incr level} {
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

proc connect_loads {net loads} {
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Leaf drivers join the last region that holds them. A clock gate's pin
# (5.7 fF) weighs 2.5 buffer pins.
set region_leaves [dict create]
foreach leaf $leaves {
  lassign [[lindex $leaf 0] getLocation] x y
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      break
    }
    incr index
  }
  set pin [lindex $leaf 1]
  set weight [expr {[[$pin getMTerm] getName] eq "CLK" ? 2.5 : 1.0}]
  dict lappend region_leaves [expr {min($index, [llength $regions] - 1)}] [list $pin $x $y $weight]
}

# Taps stand at the center of their region, so that every tap is reached
# over the same length of trunk. A region's leaves are split by place
# among its taps, at most tap_limit to a tap.
set tap_limit   7
set tap_master  [$db findMaster BUFx16f_ASAP7_75t_L]
set loads [dict create]
set taps 0
dict for {index group_leaves} $region_leaves {
  lassign [lindex $regions $index] x0 y0 x1 y1
  set part 0
  foreach group [split_sinks $group_leaves $tap_limit 1e9] {
    set name core_clk_tap_${index}_$part
    set buffer [odb::dbInst_create $block $tap_master $name]
    set net [clock_net $name]
    [$buffer findITerm Y] connect $net
    connect_loads $net [lmap leaf $group {lindex $leaf 0}]
    place_at $buffer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    dict lappend loads $index [$buffer findITerm A]
    incr part
    incr taps
  }
}

# Nodes hold buffers at the splits listed, from the leaves up. The short
# lower splits are taken two at a time, because below about 50 um a
# second buffer costs more than the wire it drives. Each branch of a node
# gets a buffer of its own, so no buffer drives both halves of the H, and a
# branch with more than node_limit loads gets one buffer for each group.
set trunk_master  [$db findMaster BUFx24_ASAP7_75t_L]
set buffered      {4 2 1 0}
set node_limit    8
set trunk_nets    {}
set nodes         0
set below         $trunk_splits
foreach level $buffered {
  set span [expr {1 << ($below - $level)}]
  set parent_loads [dict create]
  set index 0
  foreach region [lindex $level_regions $level] {
    lassign $region x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    foreach half {0 1} {
      set branch {}
      for {set child [expr {$index * $span + $half * $span / 2}]} \
          {$child < $index * $span + ($half + 1) * $span / 2} {incr child} {
        if {[dict exists $loads $child]} {
          lappend branch {*}[dict get $loads $child]
        }
      }
      if {[llength $branch] == 0} {
        continue
      }
      set placed {}
      foreach iterm $branch {
        lappend placed [list $iterm {*}[lrange [[$iterm getInst] getLocation] 0 1]]
      }
      set part 0
      foreach group [split_sinks $placed $node_limit 1e9] {
        set name core_clk_trunk_${level}_${index}_${half}_$part
        set buffer [odb::dbInst_create $block $trunk_master $name]
        set net [clock_net $name]
        [$buffer findITerm Y] connect $net
        connect_loads $net [lmap load $group {lindex $load 0}]
        place_on_strap $buffer $x $y
        dict lappend parent_loads $index [$buffer findITerm A]
        lappend trunk_nets $net
        incr nodes
        incr part
      }
    }
    incr index
  }
  set loads $parent_loads
  set below $level
}
connect_loads $root_net [dict get $loads 0]
lappend trunk_nets $root_net

# Trunk nets at double spacing. Double width on M4 to M7 left 195 Rect Only
# markers at the wide wires' jogs in run pass-3 that the router could not
# clear, and the tree's estimate never counted the width.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts_pre: core_clk trunk of $nodes buffers at splits $buffered, $taps taps in [dict size $region_leaves] regions"

# ----------------------------------------------------------------------------
# Control clock tree
# ----------------------------------------------------------------------------

# The control registers get leaf buffers grouped as the core's free
# registers are, with taps and two branch buffers above them.
set control_limit  16
set control_span   [expr {25 * $units}]
set control_net    [$block findNet ctl_clk_tree]

set control_leaves {}
set index 0
foreach group [split_sinks [sinks_of $control_net] $control_limit $control_span] {
  set buffer [odb::dbInst_create $block $leaf_master ctl_clk_leaf_$index]
  set net [clock_net ctl_clk_leaf_$index]
  connect_loads $net [lmap sink $group {lindex $sink 0}]
  [$buffer findITerm Y] connect $net
  place_at $buffer {*}[centroid $group]
  lassign [$buffer getLocation] x y
  lappend control_leaves [list [$buffer findITerm A] $x $y]
  incr index
}

set control_taps {}
set part 0
foreach group [split_sinks $control_leaves 4 [expr {40 * $units}]] {
  set buffer [odb::dbInst_create $block $tap_master ctl_clk_tap_$part]
  set net [clock_net ctl_clk_tap_$part]
  connect_loads $net [lmap leaf $group {lindex $leaf 0}]
  [$buffer findITerm Y] connect $net
  place_at $buffer {*}[centroid $group]
  lassign [$buffer getLocation] x y
  lappend control_taps [list [$buffer findITerm A] $x $y]
  incr part
}

# Two branch buffers at the middle of the taps' box, one for each half,
# as at a node of the core trunk
set xs [lmap tap $control_taps {lindex $tap 1}]
set ys [lmap tap $control_taps {lindex $tap 2}]
set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
set half [expr {int(ceil([llength $control_taps] / 2.0))}]
set branch 0
foreach group [split_sinks $control_taps $half 1e9] {
  set buffer [odb::dbInst_create $block $trunk_master ctl_clk_trunk_$branch]
  set net [clock_net ctl_clk_trunk_$branch]
  connect_loads $net [lmap tap $group {lindex $tap 0}]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $control_net
  place_on_strap $buffer $x $y
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr branch
}
assign_ndr -ndr clock_trunk -net [$control_net getName]
puts "cts_pre: ctl_clk $index leaf buffers under $part taps and $branch branch buffers"
