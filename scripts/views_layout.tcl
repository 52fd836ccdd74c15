# ============================================================================
# views_layout.tcl    Abstract LEF and netlist of a final database
# ============================================================================

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {VIEW_DB VIEW_LEF VIEW_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file isfile $::env(VIEW_DB)]} {
  stop "$::env(VIEW_DB) does not exist"
}
file mkdir [file dirname $::env(VIEW_LEF)] [file dirname $::env(VIEW_NETLIST)]

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Occupied layers are blocked whole, so the chip routes nothing over M1 to M9.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and decaps have no signal pin and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(VIEW_NETLIST)

foreach view [list $::env(VIEW_LEF) $::env(VIEW_NETLIST)] {
  if {![file isfile $view] || [file size $view] == 0} {
    stop "$view was not written"
  }
}
puts "PASS  [file tail $::env(VIEW_LEF)] and [file tail $::env(VIEW_NETLIST)], [dict size $physical] physical-only masters left out"
