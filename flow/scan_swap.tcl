# ============================================================================
# scan_swap.tcl    Replace every flip-flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap
# dbInst swapMaster refuses masters with other pins, so each flop is
# rebuilt under its own name to keep the register names.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} {
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavor]} {
    utl::error FLW 902 "[$inst getName]: $master has no scan twin"
  }
  set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_${flavor}]
  if {$twin eq "NULL"} {
    utl::error FLW 903 "[$inst getName]: SDF${edge}${drive}_ASAP7_75t_${flavor} not loaded"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_swapped"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

utl::info FLW 904 "Swapped $swapped flip-flops for scan flip-flops."
