# ============================================================================
# kit_dont_use.tcl    Kit update's banned masters as dont-use
# ============================================================================

# Flow hooks run inside a proc, so names shared with the round carry '::'.
if {![file isfile $::env(KIT_DIR)/dont_use.tcl]} {
  error "kit_dont_use: $::env(KIT_DIR)/dont_use.tcl is missing (run scripts/kit_update.py)"
}
source $::env(KIT_DIR)/dont_use.tcl
puts "kit_dont_use: [llength $kit_banned_masters] banned masters are dont-use"
