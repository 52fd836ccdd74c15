# ============================================================================
# read_slvt.tcl    SL cell LEF and SLVT Liberty into a routed ECO round
# ============================================================================

# Sourced by flow/eco_round.tcl and eco/kit_edits.tcl, inside the flow's
# hook proc, so its names carry '::'.
#
# The database of the first routing holds only the L and R cell LEFs.
# Liberty cells read before their LEF stay marked dont-use (ORD-2056)
# whatever unset_dont_use says, so the closure round loads LVT and RVT only,
# and the SL LEF goes in here ahead of the SLVT Liberty for each corner. A
# database that already holds SL cells is loaded with all three flavours
# instead, because SLVT Liberty read after it leaves those cells unlinked.

set ::slvt_db [ord::get_db]
set ::slvt_lef [regsub {_28_[A-Z]+_1x_} $::env(SC_LEF) {_28_SL_1x_}]
if {![file isfile $::slvt_lef]} {
  error "read_slvt: $::slvt_lef is missing"
}
if {[$::slvt_db findLib [file rootname [file tail $::slvt_lef]]] eq "NULL"} {
  read_lef -library $::slvt_lef
}

if {[llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_SL]] == 0} {
  foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    set read 0
    foreach file $files {
      if {![string match *_LVT_* [file tail $file]]} {
        continue
      }
      set sl_file [file join [file dirname $file] [regsub {_LVT_} [file tail $file] {_SLVT_}]]
      if {![file isfile $sl_file]} {
        error "read_slvt: $sl_file is missing"
      }
      read_liberty -corner $corner $sl_file
      incr read
    }
    if {$read == 0} {
      error "read_slvt: no LVT Liberty among the $corner files to derive SLVT from"
    }
  }
}
if {[llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_SL]] == 0} {
  error "read_slvt: the SLVT Liberty is not in the session"
}
