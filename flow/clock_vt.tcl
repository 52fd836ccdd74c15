# ============================================================================
# clock_vt.tcl    Clock-tree cells to SLVT in the routed ECO round
# ============================================================================

# Sourced by flow/eco_round.tcl after flow/read_slvt.tcl.
#
# Run pass-3 read 367.4 ps of core_clk insertion at SS on sign-off's SPEF,
# against the specification's 350 ps, with every clock buffer and clock gate
# in LVT. The wire part of that delay is fixed by the routed trunk, so the
# cells are made faster in place: each buffer and clock gate that drives a
# clock net takes the SLVT master of the same footprint. The pin shapes are
# the same, so the wires stay. On pass-3's database with sign-off's SPEF,
# scripts/clock_tree.tcl then read 322.1 ps at SS (skew 49.6 ps) and 251.8 ps
# at FF; the control clock 304.5 ps at SS. The 1,778 cells are 1.4% of the
# cells, against the 25% SLVT limit. A database that already has them in
# SLVT is left alone.

# The four trunk buffers of H-tree node 2_0 stand together at a row end
# beside a macro. With them in SLVT, sign-off read 13.3 mV of static drop
# there (2.11%, run eco-2), so they keep LVT. On that run's SPEF the core
# clock's latest register is not below them, and its insertion stayed at
# 329.2 ps.
set ::clock_vt_lvt {core_clk_trunk_2_0_*}

set ::clock_vt_block [ord::get_db_block]
set ::clock_vt_swapped 0
set ::clock_vt_kept 0
set ::clock_vt_reverted 0
foreach net [$::clock_vt_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)\w*_ASAP7_75t_(L|R|SL)$} $master -> kind flavour]} {
      continue
    }
    set keep_lvt 0
    foreach pattern $::clock_vt_lvt {
      if {[string match $pattern [$inst getName]]} {
        set keep_lvt 1
      }
    }
    if {$keep_lvt} {
      if {$flavour ne "SL"} {
        continue
      }
      set target [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L}]
      replace_cell [$inst getName] $target
      if {[[$inst getMaster] getName] ne $target} {
        error "clock_vt: [$inst getName] kept $master"
      }
      incr ::clock_vt_reverted
      continue
    }
    if {$flavour eq "SL"} {
      incr ::clock_vt_kept
      continue
    }
    set target [regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL}]
    if {[llength [get_lib_cells -quiet */$target]] == 0} {
      error "clock_vt: no Liberty cell $target for [$inst getName]"
    }
    replace_cell [$inst getName] $target
    if {[[$inst getMaster] getName] ne $target} {
      error "clock_vt: [$inst getName] kept $master"
    }
    incr ::clock_vt_swapped
  }
}
if {$::clock_vt_swapped + $::clock_vt_kept == 0} {
  error "clock_vt: no clock buffer or clock gate found"
}
puts "clock_vt: $::clock_vt_swapped clock cells swapped to SLVT, $::clock_vt_kept already SLVT, $::clock_vt_reverted back to LVT"
