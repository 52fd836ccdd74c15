# ============================================================================
# kit_edits.tcl    Kit update: ban masters and replace their instances
# ============================================================================

# Flow hooks run inside a proc, so names that the round reads carry '::'.

if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
  set ::kit_dir $::env(KIT_DIR)
} else {
  set ::kit_dir [file normalize $::env(BLOCK_ROOT)/build/kit]
}
foreach file {dont_use.tcl replacements.tcl} {
  if {![file isfile $::kit_dir/$file]} {
    error "kit_edits: $::kit_dir/$file is missing (run scripts/kit_update.py)"
  }
}

# ----------------------------------------------------------------------------
# SLVT libraries
# ----------------------------------------------------------------------------

# The SL LEF and the SLVT Liberty, shared with the closure round.
source $::env(BLOCK_ROOT)/flow/read_slvt.tcl
set ::kit_db [ord::get_db]

# The round reads the database without the flow's dont_use list, and the
# SLVT cells are new to the session anyway.
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The HB delay cells stay dont-use here: the round frees them for its hold
# repair only (with only BUFx2 chains the scan-port links, input delay 0,
# kept 22 ps of hold violation at FF), because the design repair otherwise
# takes HB1xp67 as its long-wire repeater.

# ----------------------------------------------------------------------------
# Banned masters
# ----------------------------------------------------------------------------

source $::kit_dir/dont_use.tcl
source $::kit_dir/replacements.tcl
set ::kit_banned_masters $kit_banned_masters
set ::kit_replacements $kit_replacements

set ::kit_block [ord::get_db_block]

set ::kit_banned_instances {}
foreach inst [$::kit_block getInsts] {
  if {[dict exists $::kit_replacements [[$inst getMaster] getName]]} {
    lappend ::kit_banned_instances $inst
  }
}
puts "kit_edits: [llength $::kit_banned_instances] banned instances"

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# Candidates come nearest first. The first one that the session loaded, that
# the flow does not bar and that has the same footprint wins. Otherwise the first
# allowed one is taken, and legalization must make room for it.
proc kit_same_footprint {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  set pins {}
  foreach mterm [$first getMTerms] {
    lappend pins [$mterm getName]
  }
  foreach mterm [$second getMTerms] {
    set index [lsearch -exact $pins [$mterm getName]]
    if {$index < 0} {
      return 0
    }
    set pins [lreplace $pins $index $index]
  }
  return [expr {[llength $pins] == 0}]
}

# The resizer keeps its dont_use list to itself, so the flow's own patterns
# are read from its environment.
set ::kit_flow_dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
  set ::kit_flow_dont_use $::env(DONT_USE_CELLS)
}
puts "kit_edits: flow dont_use patterns: $::kit_flow_dont_use"

set ::kit_swapped {}
set ::kit_resized {}
set ::kit_swap_kinds [dict create]
foreach inst $::kit_banned_instances {
  set master [$inst getMaster]
  set chosen ""
  set fallback ""
  foreach candidate [dict get $::kit_replacements [$master getName]] {
    set lib_cells [get_lib_cells -quiet */$candidate]
    set candidate_master [$::kit_db findMaster $candidate]
    if {[llength $lib_cells] == 0 || $candidate_master eq "NULL"} {
      continue
    }
    set refused 0
    foreach pattern $::kit_flow_dont_use {
      if {[string match $pattern $candidate]} {
        set refused 1
      }
    }
    if {$refused} {
      continue
    }
    if {[kit_same_footprint $master $candidate_master]} {
      set chosen $candidate
      break
    }
    if {$fallback eq ""} {
      set fallback $candidate
    }
  }

  set footprint "same footprint"
  if {$chosen eq ""} {
    set chosen $fallback
    set footprint "new footprint"
  }
  if {$chosen eq ""} {
    error "kit_edits: no allowed master for [$inst getName] ([$master getName])"
  }

  # replace_cell leaves an instance alone whose master has no Liberty view
  # in the session, so the result is checked.
  replace_cell [$inst getName] $chosen
  if {[[$inst getMaster] getName] ne $chosen} {
    error "kit_edits: [$inst getName] kept [$master getName] (is its Liberty read?)"
  }
  if {$footprint eq "same footprint"} {
    lappend ::kit_swapped [$inst getName]
  } else {
    lappend ::kit_resized [$inst getName]
  }
  dict incr ::kit_swap_kinds "[$master getName] -> $chosen ($footprint)"
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

foreach kind [lsort [dict keys $::kit_swap_kinds]] {
  puts [format "kit_edits: %6d  %s" [dict get $::kit_swap_kinds $kind] $kind]
}
puts "kit_edits: [llength $::kit_swapped] swapped in place, [llength $::kit_resized] with a new footprint"

set left 0
foreach inst [$::kit_block getInsts] {
  if {[dict exists $::kit_replacements [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "kit_edits: $left banned instances left"
}
puts "kit_edits: 0 banned instances left"

# ----------------------------------------------------------------------------
# Vt-first timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit_repair.tcl]

# ----------------------------------------------------------------------------
# Rerouted nets
# ----------------------------------------------------------------------------

# The kit round reroutes only the nets that it touches. The database's
# guides are cleared here, ahead of the round's repair, because the round
# adds as neighbours the nets with guides on cells next to a changed one:
# in run eco-4 the fix round took 8,262 such nets beside 2,173 touched ones,
# and its incremental routing stopped three times on DRT-1231, while the
# kit round of run eco-3 (419 neighbours, 2,868 nets) did not. Shorts that
# this leaves at new cells are for the cleanup passes.
set cleared 0
foreach net [$::kit_block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
puts "kit_edits: guides cleared on $cleared nets"
