# ============================================================================
# eco_markers.tcl    Routing markers and the nets around them
# ============================================================================

# Shared by flow/eco_cleanup.tcl and its planted case in tests/cases/.

# The markers of a detailed routing report, each as {sources {x0 y0 x1 y1}}
# in microns. A line of another form stops the script, so that a report in a
# format the parser does not know is never read as clean.
proc drc_markers {report} {
  set markers {}
  set source [open $report]
  set text [read $source]
  close $source
  set current {}
  foreach line [split $text \n] {
    if {[regexp {^violation type:} $line]} {
      set current [list]
    } elseif {[regexp {srcs:(.*)$} $line match sources]} {
      set current $sources
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1]} {
      lappend markers [list $current [list $x0 $y0 $x1 $y1]]
    } elseif {[string trim $line] ne ""} {
      error "eco: line of $report not understood: $line"
    }
  }
  return $markers
}

# The signal nets that a marker names, and every net on a pin of a cell
# within reach_um microns of it (0: cells that the marker's box touches), as
# a dict of names to nets. Clock nets stay
# out unless a marker names them.
proc cleanup_nets {markers reach_um} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set bin [expr {2 * $unit}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILLER* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
  set nets [dict create]
  foreach marker $markers {
    lassign $marker sources box
    foreach source $sources {
      if {[regexp {^net:(\S+)$} $source match name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
    lassign $box x0 y0 x1 y1
    set x_low [expr {round(($x0 - $reach_um) * $unit)}]
    set y_low [expr {round(($y0 - $reach_um) * $unit)}]
    set x_high [expr {round(($x1 + $reach_um) * $unit)}]
    set y_high [expr {round(($y1 + $reach_um) * $unit)}]
    for {set bx [expr {$x_low / $bin - 1}]} {$bx <= $x_high / $bin} {incr bx} {
      for {set by [expr {$y_low / $bin - 1}]} {$by <= $y_high / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach inst [dict get $bins $bx,$by] {
          set inst_box [$inst getBBox]
          if {[$inst_box xMax] < $x_low || [$inst_box xMin] > $x_high ||
              [$inst_box yMax] < $y_low || [$inst_box yMin] > $y_high} {
            continue
          }
          # Clock nets stay as they are unless a marker names them, so
          # that a cleanup does not move the tree's timing.
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $nets
}
