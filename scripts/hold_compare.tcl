set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2\[0-4\]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
foreach file $::env(SDC_FILES) {
  read_sdc $file
}
read_spef $::env(SPEF)

set output [open $::env(OUTPUT) w]
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  puts $output [format "%s\t%.3f" [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
}
close $output
