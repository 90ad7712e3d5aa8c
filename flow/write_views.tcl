foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)

# port budgets from the built tree
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(TIMING_MODEL)

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
