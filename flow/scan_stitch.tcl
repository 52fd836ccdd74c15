# ============================================================================
# scan_stitch.tcl    Stitch 16 scan chains by placed location
# ============================================================================

set block [ord::get_db_block]
set core_chains 15
set control_chain 15
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      set root [$port getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  set clock_roots($start) $root
  return $root
}

# Remove what drove a port before, such as the RTL's tie cells
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || [llength [[$driver getMaster] getMTerms]] > 4} {
    return
  }
  set upstream {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend upstream [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach net $upstream {
    prune $net
  }
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set core_groups [dict create]
set control_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  lassign [$inst getLocation] x y
  set entry [list [expr {$y / $band_height}] $x $inst]
  switch -- $root {
    core_clk {dict lappend core_groups [$clock_net getName] $entry}
    ctl_clk  {lappend control_flops $entry}
    default  {utl::error FLW 911 "[$inst getName] is clocked from '$root'"}
  }
}

# Serpentine order: bands from south to north, alternating direction
proc serpentine {entries} {
  set ordered {}
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [lindex $entry 0] $entry
  }
  set flip 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {$flip} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend ordered [lindex $entry 2]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Flops behind one clock gate are kept together on a chain, because the
# clock skew between gated groups is larger than a shift path's hold margin.
# Groups follow each other by the position of their centre.
set group_centres {}
dict for {name entries} $core_groups {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign [[lindex $entry 2] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $entries]
  lappend group_centres [list [expr {$sum_y / $count / $band_height}] [expr {$sum_x / $count}] $name]
}
set core_order {}
foreach name [serpentine $group_centres] {
  lappend core_order {*}[serpentine [dict get $core_groups $name]]
}
set chains [dict create]
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [lrange $core_order $first $last]
}
dict set chains $control_chain [serpentine $control_flops]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The stock port buffers are inserted at the floorplan, before the chains
# exist, so each scan port gets its own buffer here, placed at its pin.
proc port_buffer {port input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master [string map {[ _ ] {}} [$port getName]]_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# SDFH has only QN, so each flop inverts the shifted data. The chain order
# goes to scan_chains.txt for the shift simulation.
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  if {[llength $flops] == 0} {
    utl::error FLW 912 "scan chain $chain is empty"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set net [odb::dbNet_create $block scan_in_${chain}_buffered]
  port_buffer $scan_in $port_net $net

  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    puts $listing "$chain $position [$inst getName]"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block scan_out_${chain}_port]
  $scan_out connect $out_net
  port_buffer $scan_out $net $out_net
  if {$old ne "NULL"} {
    prune $old
  }
}
close $listing

utl::info FLW 913 "Stitched [llength $core_order] core_clk flops into $core_chains chains\
  and [llength $control_flops] ctl_clk flops into chain $control_chain."

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

source $::env(BLOCK_ROOT)/flow/scan_tree.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

source $::env(BLOCK_ROOT)/flow/connect_supplies.tcl
