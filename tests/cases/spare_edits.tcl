# Places the spares of the plan SPARE_PLAN into CASE_DB with eco/spare_edits.tcl
# and fails if the hook fails or leaves SPARE_EXPECT spare cells other than
# that. Used by make check-cases-spare on spare_plan_one.tsv (must pass),
# spare_plan_banned.tsv (a master that the kit update bans, must fail) and
# spare_plan_scan.tsv (a scan input that the next flop does not have, must
# fail).
read_db $::env(CASE_DB)
source [file join [file dirname [info script]] ../../eco/spare_edits.tcl]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr count
  }
}
if {$count != $::env(SPARE_EXPECT)} {
  error "spare_edits case: $count spare cells, $::env(SPARE_EXPECT) expected"
}
