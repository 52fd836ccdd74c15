# ============================================================================
# eco_lumped.tcl    Lumped parasitics for nets that a repair has changed
# ============================================================================

# A net that a repair splits keeps the parasitic network that sign-off's
# SPEF gave it whole, so the loads left at its driver still see the far
# wire. In the kit round of run eco-3 a repeater took the far loads of the
# scan net _017601_ (83 um): the flow still read 19.7 fF of wire on the two
# loads left and +23.2 ps of hold at FF on fill_data[124]/SI, and sign-off
# read -11.4 ps. New nets have no parasitics at all.
#
# eco_lumped_spef writes, for each net given, a SPEF net with its pins and a
# wire capacitance from the half-perimeter of its cells' centres, lumped at
# the driver (cap_per_um in pF). flow/eco_spef_merge.py puts those nets in
# place of their networks in sign-off's SPEF, and the round reads the merged
# file again: read_spef replaces every net's parasitics of a corner, so a
# file with the changed nets alone would leave the rest without any.

proc eco_spef_name {name} {
  return [string map {. \\. $ \\$ : \\: / \\/} $name]
}

proc eco_lumped_spef {path nets cap_per_um} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set out [open $path w]
  puts $out "*SPEF \"ieee 1481-1999\""
  puts $out "*DESIGN \"[$block getName]\""
  puts $out "*DATE \"\""
  puts $out "*VENDOR \"ctx_cache flow\""
  puts $out "*PROGRAM \"eco_lumped\""
  puts $out "*VERSION \"1\""
  puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $out "*DIVIDER /"
  puts $out "*DELIMITER :"
  puts $out "*BUS_DELIMITER \[\]"
  puts $out "*T_UNIT 1 NS"
  puts $out "*C_UNIT 1 PF"
  puts $out "*R_UNIT 1 OHM"
  puts $out "*L_UNIT 1 HENRY"
  puts $out ""
  set written 0
  foreach net $nets {
    set driver ""
    set loads {}
    set x_low ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set node "[eco_spef_name [$inst getName]]:[eco_spef_name [[$iterm getMTerm] getName]]"
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver [list *I $node O]
      } else {
        lappend loads [list *I $node I]
      }
      if {$x_low eq ""} {
        lassign [list $x $y $x $y] x_low y_low x_high y_high
      }
      set x_low [expr {min($x_low, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set x_high [expr {max($x_high, $x)}]
      set y_high [expr {max($y_high, $y)}]
    }
    foreach bterm [$net getBTerms] {
      set node [eco_spef_name [$bterm getName]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list *P $node I]
      } else {
        lappend loads [list *P $node O]
      }
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x_low eq ""} {
        lassign [list $x $y $x $y] x_low y_low x_high y_high
      }
      set x_low [expr {min($x_low, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set x_high [expr {max($x_high, $x)}]
      set y_high [expr {max($y_high, $y)}]
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set length [expr {double($x_high - $x_low + $y_high - $y_low) / $unit}]
    set cap [expr {$length * $cap_per_um}]
    puts $out "*D_NET [eco_spef_name [$net getName]] [format %.6g $cap]"
    puts $out "*CONN"
    puts $out [join $driver " "]
    foreach load $loads {
      puts $out [join $load " "]
    }
    puts $out "*CAP"
    puts $out "1 [lindex $driver 1] [format %.6g $cap]"
    puts $out "*RES"
    set index 0
    foreach load $loads {
      incr index
      puts $out "$index [lindex $driver 1] [lindex $load 1] 0.001"
    }
    puts $out "*END"
    puts $out ""
    incr written
  }
  close $out
  return $written
}
