# ============================================================================
# spare_edits.tcl    Spare-cell clusters into the routed database
# ============================================================================

# Flow hooks run inside a proc, so names shared with the round carry '::'.

set ::spare_plan $::env(SPARE_PLAN)
if {![file isfile $::spare_plan]} {
  error "spare_edits: plan $::spare_plan is missing (run eco/spare_plan.py)"
}

# ----------------------------------------------------------------------------
# Kit update's banned masters
# ----------------------------------------------------------------------------

# The round's own repairs must not bring back a master that the kit update
# bans, and no spare may be one.
source $::env(KIT_DIR)/dont_use.tcl
set ::spare_banned $kit_banned_masters

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

proc spare_master {name} {
  if {[lsearch -exact $::spare_banned $name] >= 0} {
    error "spare_edits: $name is banned by the kit update"
  }
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "spare_edits: no master $name"
  }
  return $master
}

proc spare_inst {name master x y} {
  if {[$::spare_block findInst $name] ne "NULL"} {
    error "spare_edits: instance $name exists already"
  }
  set inst [odb::dbInst_create $::spare_block [spare_master $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spare_insts $inst
  return $inst
}

proc spare_net {name} {
  if {[$::spare_block findNet $name] ne "NULL"} {
    error "spare_edits: net $name exists already"
  }
  return [odb::dbNet_create $::spare_block $name]
}

proc spare_find_net {name} {
  set net [$::spare_block findNet $name]
  if {$net eq "NULL"} {
    error "spare_edits: no net $name"
  }
  return $net
}

set source [open $::spare_plan]
set ::spare_lines [split [read $source] "\n"]
close $source

set ::spare_insts {}
set ::spare_centres [dict create]
set ::spare_ties [dict create]
set ::spare_counts [dict create]
set ::spare_flops {}
set ::spare_rewired {}

foreach line $::spare_lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  set kind [lindex $fields 0]

  # Cluster: its tie cell, whose net ties every spare input of the cluster
  if {$kind eq "cluster"} {
    lassign $fields _ cluster group x y
    set x [expr {round($x * $::spare_dbu)}]
    set y [expr {round($y * $::spare_dbu)}]
    dict set ::spare_centres $cluster [list $x $y]
    continue
  }

  if {$kind eq "cell"} {
    lassign $fields _ name master cluster
    lassign [dict get $::spare_centres $cluster] x y
    set inst [spare_inst $name $master $x $y]
    dict incr ::spare_counts $master
    if {[string match TIELO* $master]} {
      set net [spare_net ${cluster}_tie]
      [$inst findITerm L] connect $net
      dict set ::spare_ties $cluster $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $::spare_ties $cluster]
      }
    }
    continue
  }

  # Flop: beside the flop whose scan input it takes over, on that flop's
  # leaf clock net and scan enable, so that the chain runs through it
  if {$kind eq "flop"} {
    lassign $fields _ name master cluster domain clock enable scan_in next_name
    set next [$::spare_block findInst $next_name]
    if {$next eq "NULL"} {
      error "spare_edits: no flop $next_name"
    }
    lassign [$next getLocation] x y
    set inst [spare_inst $name $master $x $y]
    dict incr ::spare_counts $master
    set next_si [$next findITerm SI]
    if {[[$next_si getNet] getName] ne $scan_in} {
      error "spare_edits: $next_name has scan input [[$next_si getNet] getName], not $scan_in"
    }
    [$inst findITerm CLK] connect [spare_find_net $clock]
    [$inst findITerm SE] connect [spare_find_net $enable]
    [$inst findITerm D] connect [dict get $::spare_ties $cluster]
    [$inst findITerm SI] connect [spare_find_net $scan_in]
    set output [spare_net ${name}_qn]
    [$inst findITerm QN] connect $output
    $next_si disconnect
    $next_si connect $output
    lappend ::spare_flops $name
    lappend ::spare_rewired $next_name
    continue
  }

  error "spare_edits: unparsed plan line: $line"
}

# The round's repairs leave the spare gates and their tie nets alone. The
# flag also bars new connections, so it is set once everything is
# connected. The flops stay free in the rounds, because the hold repair
# stops with RSZ-3009 when the only load that it may buffer on a scan link
# is dont_touch (u_fetch_tracker.fill_valid to a spare's scan input in the
# first try); they are marked when the spare database is finished.
foreach inst $::spare_insts {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
dict for {cluster net} $::spare_ties {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Lists for sign-off and the record
# ----------------------------------------------------------------------------

set ::spare_total 0
dict for {master count} $::spare_counts {
  puts [format "spare_edits: %5d %s" $count $master]
  incr ::spare_total $count
}
puts "spare_edits: $::spare_total spare cells in [dict size $::spare_centres] clusters,\
  [llength $::spare_flops] flops, [llength $::spare_rewired] scan inputs rewired"

set output [open $::env(RESULTS_DIR)/spare_flops.txt w]
puts $output [join $::spare_flops "\n"]
close $output
set output [open $::env(RESULTS_DIR)/spare_rewired.txt w]
puts $output [join $::spare_rewired "\n"]
close $output
