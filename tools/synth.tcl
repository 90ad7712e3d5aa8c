set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# slow corner, standard cells first since the first library sets the units
read_liberty -dont_use $::env(DONT_USE_CELLS) \
  [glob $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)

# registers as written, so that the sign-off comparison with the RTL pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt
write_netlist $out_dir/$top.v
