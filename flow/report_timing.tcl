set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB)
read_sdc $::env(SDC_FILE)
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {input_pin slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
