# ============================================================================
# report_place.tcl    Setup timing at SS after detailed placement
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(FLOW_DB)
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
  if {![string match *DFFHQN* $library]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_sdc $::env(BLOCK_ROOT)/constraints/ctx_cache_func.sdc

source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(FLOW_REPORT)
tee -file $report {report_tns}
tee -file $report -append {report_wns}
tee -file $report -append {report_checks -path_delay max -group_path_count 20 -format end}
tee -file $report -append {report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew}}
