# ============================================================================
# scan_tree.tcl    Balanced buffer tree for scan_en
# ============================================================================

# Global placement's design repair buffers the 19,700 scan enable loads as
# a chain of about 33 buffers, 4.9 ns deep at SS, which misses the shift
# budget (run lay-1). The chain is taken out and the loads are split by
# location into groups of at most 32, four groups to a buffer at each level
# above, so that every load is the same few stages from the port buffer.
# Buffers over more than 1,024 loads drive wires of up to half the die, so
# they are the strongest size.

# ORFS sources this file inside a procedure, so what the procedures below
# share is global.
set ::tree_block        [ord::get_db_block]
set ::tree_leaf_size    32
set ::tree_leaf_master  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::tree_inner_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::tree_trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::tree_trunk_size   1024
set ::tree_count        0
if {"NULL" in [list $::tree_leaf_master $::tree_inner_master $::tree_trunk_master]} {
  utl::error FLW 921 "scan tree buffer masters not found"
}

# ----------------------------------------------------------------------------
# Loads behind the port buffer
# ----------------------------------------------------------------------------

set port_net [[$::tree_block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error FLW 922 "scan_en does not drive exactly one port buffer"
}
set tree_root [[$port_buffer findITerm Y] getNet]

set tree_loads {}
set old_buffers {}
set old_nets {}
set pending [list $tree_root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      set output [[$inst findITerm Y] getNet]
      lappend old_nets $output
      lappend pending $output
    } else {
      lappend tree_loads $iterm
    }
  }
}

foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
foreach iterm $tree_loads {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

proc tree_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of {x y item} along its longer side
proc tree_halves {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $high ? 0 : 1}] $points]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Places a buffer at the centre of its loads and returns {x y input}
proc tree_buffer {master points} {
  global tree_block tree_count
  incr tree_count
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  set inst [odb::dbInst_create $tree_block $master scan_tree_buffer_$tree_count]
  set net [odb::dbNet_create $tree_block scan_tree_$tree_count]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  foreach point $points {
    [lindex $point 2] connect $net
  }
  return [list $x $y [$inst findITerm A]]
}

proc tree_build {points} {
  global tree_leaf_size tree_leaf_master tree_inner_master tree_trunk_master tree_trunk_size
  if {[llength $points] <= $tree_leaf_size} {
    return [tree_buffer $tree_leaf_master $points]
  }
  set children {}
  foreach half [tree_halves $points] {
    foreach quarter [tree_halves $half] {
      lappend children [tree_build $quarter]
    }
  }
  set master [expr {[llength $points] > $tree_trunk_size ? $tree_trunk_master : $tree_inner_master}]
  return [tree_buffer $master $children]
}

set points [lmap iterm $tree_loads {concat [tree_point $iterm] [list $iterm]}]
set top [tree_build $points]
[lindex $top 2] connect $tree_root

utl::info FLW 923 "Scan enable tree: [llength $old_buffers] chain buffers removed, $::tree_count buffers for [llength $tree_loads] loads"
