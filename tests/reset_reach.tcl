set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [list $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
               $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
               $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $lib_dir/fakeregfile_128x64.lib] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "kufstein_gbx"}]
set sta_preset_clear_arcs_enabled 1
set_case_analysis 0 [get_ports {scan_mode scan_en}]
create_clock -name core_clk -period 931 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_input_delay 0 -clock core_clk [get_ports {core_rst_n reg_rst_n}]

# registers that a reset port reaches through logic or through a clear pin
set outside 0
foreach port {core_rst_n reg_rst_n} {
  with_output_to_variable report [list report_checks -unconstrained -from [get_ports $port] \
    -group_path_count 100000 -endpoint_path_count 1 -format end]
  set reached {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)/[A-Z]+ \(} $line -> register] && [lsearch -exact $reached $register] < 0} {
      lappend reached $register
    }
  }
  set foreign [lsearch -all -inline -not $reached *rst_sync.*]
  incr outside [llength $foreign]
  puts "$port reaches [llength $reached] registers, [llength $foreign] outside the reset synchronizers"
  foreach register [lrange $foreign 0 9] {
    puts "  $register"
  }
}
if {$outside} {
  puts "RESET REACH FAIL"
  exit 1
}
puts "RESET REACH PASS"
