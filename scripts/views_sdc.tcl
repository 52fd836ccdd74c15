# ============================================================================
# views_sdc.tcl    Mode constraints written out as plain SDC
# ============================================================================

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {VIEW_DB VIEW_MODE_SDC VIEW_OUT_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] && $name ne "VIEW_OUT_SDC"} {
    stop "$name is not set or does not name a file"
  }
}

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
  if {![string match *DFFHQN* $library]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode SDCs use the sign-off command's helpers, which the chip team does
# not have, so the view is the constraints as the timer holds them.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT_SDC)
if {![file isfile $::env(VIEW_OUT_SDC)] || [file size $::env(VIEW_OUT_SDC)] == 0} {
  stop "write_sdc wrote no $::env(VIEW_OUT_SDC)"
}
puts "PASS  constraints $::env(VIEW_OUT_SDC) from [file tail $::env(VIEW_MODE_SDC)]"
