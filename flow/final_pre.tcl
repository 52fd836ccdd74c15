# ============================================================================
# final_pre.tcl    Net names and resistance of the power-only layers
# ============================================================================

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# Verilog keeps instances and nets in one name space, and the clock tree
# script names the net behind each of its buffers after the buffer, so the
# written netlist could not be read. Such a net gets the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    error "final_pre: $new_name is taken, $name cannot be renamed"
  }
  $net rename $new_name
  incr renamed
}
puts "final_pre: $renamed nets renamed apart from the instances of the same name"

# ----------------------------------------------------------------------------
# Power-only layers
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). The values are those of the extraction
# rules. No signal is routed there, so M7's capacitance only fills the field.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
