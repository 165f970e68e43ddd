# The ECO top's own database (RUN_SCRIPT of the ORFS run target): the base
# top's final DEF read anew with the ECO slice's abstract, so that the ECO
# top is a database of its own rather than a copy of the base's file, and
# the sign-off's frozen check can compare it with the base top.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cte_slice"} {
    incr slices
  }
}
if {$slices != 8} {
  utl::error FLW 250 "ECO top: $slices placements of cte_slice in the DEF, 8 expected."
}
write_db $::env(RESULTS_DIR)/6_final.odb
utl::info FLW 251 "ECO top: [llength [$block getInsts]] instances, $slices slices, written to 6_final.odb."
