foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)

# The parasitics are read first, because the port budgets are placed at the
# register whose clock arrival is nearest the mean when the constraints are
# read.
read_spef $::env(SPEF)
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(MODE_SDC)
