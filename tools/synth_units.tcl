set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# the synthesis script's libraries and constraints, with every module kept,
# to count the cells of each unit
read_liberty -dont_use $::env(DONT_USE_CELLS) \
  [glob $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]
read_liberty $lib_dir/fakeregfile_128x64.lib

set_keep_hierarchy -all
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize
report_cell_usage > $out_dir/units.txt
report_results > $out_dir/results.txt
