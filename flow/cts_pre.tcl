# ============================================================================
# cts_pre.tcl    Clock port buffers, gate sizes, SRAM pins off the tree
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock wire estimate
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The port's driver would otherwise charge the wire to the tree's root,
# which sits near the middle of the core, and lose about 60 ps at SS.
set port_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach clock {core_clk ctl_clk} {
  set port_net [$block findNet $clock]
  set buffer [odb::dbInst_create $block $port_buffer ${clock}_port_buffer]
  set tree_net [odb::dbNet_create $block ${clock}_tree]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net

  set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + 2 * $units}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock gate size
# ----------------------------------------------------------------------------

# Each gate drives a subtree of up to 512 registers, and the x1 cell from
# synthesis adds 50 to 80 ps there.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a branch of their own and clocks them well
# before the registers. Their clock pins are taken off here and put on the
# register tree after it is built (cts_post.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  lappend ::macro_clock_pins [$inst getName] [$net getName]
  $pin disconnect
}
puts "cts_pre: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off the tree"
