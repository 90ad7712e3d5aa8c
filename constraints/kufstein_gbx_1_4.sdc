set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "kufstein_gbx.sdc: unknown mode '$mode', expected func or shift"
}

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period 931 [get_ports core_clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
if {$mode eq "func"} {
  # func mode: both root muxes pass the functional clocks and the lane clock gates follow their enables
  set_case_analysis 0 [get_ports scan_mode]
  # func mode: every scan flop loads its functional input
  set_case_analysis 0 [get_ports scan_en]
} else {
  # shift mode: both root muxes pass scan_clk and the reset synchronizers' outputs are held inactive
  set_case_analysis 1 [get_ports scan_mode]
  # shift mode: every scan flop loads its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram_cells]} {
  # the macro has a typical view only, so its delays carry twice the derate of the kit's cells
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set receive_ports [get_ports {rx_word[*] rx_valid[*]}]
set request_ports [get_ports {tx_req[*]}]
set transmit_ports [get_ports {tx_word[*]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

if {$mode eq "func"} {
  set core [at_mean_arrival core_clk]
  set register [at_mean_arrival reg_clk]
} else {
  set core [at_mean_arrival scan_clk]
  set register $core
}

# receive phy, south edge
set_input_delay {*}$core -max 420 $receive_ports
set_input_delay {*}$core -min 0 $receive_ports

# transmit phy, north edge
set_input_delay {*}$core -max 605 $request_ports
set_input_delay {*}$core -min 0 $request_ports
set_output_delay {*}$core -max 605 $transmit_ports
set_output_delay {*}$core -min 0 $transmit_ports

# register port, west edge
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan ports, west edge
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
  set_input_delay {*}$core -max 5000 $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max 5000 $scan_outputs
  set_output_delay {*}$core -min 0 $scan_outputs
} else {
  # scan_in reaches only scan inputs, which scan_en = 0 deselects in func
  # mode, so it has no budget there and is bounded like an asynchronous input
  set_max_delay 931 -ignore_clock_latency -from $scan_inputs -to [get_clocks core_clk]
  set_max_delay 10000 -ignore_clock_latency -from $scan_inputs -to [get_clocks reg_clk]
  set_false_path -hold -from $scan_inputs
}

# asynchronous resets
# Each reset port reaches only the clear pins of the first two stages of its
# synchronizers. Plain flops of the same clock take the cleared stages'
# output, and the rest of the logic resets from them, so every other path from
# a reset port ends at such a flop or is timed like any other input.
proc reset_clear_pins {pattern} {
  set pins {}
  foreach pin [all_registers -async_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "kufstein_gbx_1_4.sdc: no clear pins in $pattern"
  }
  return $pins
}

set core_reset_clears [reset_clear_pins u_core_rst_sync*]
set core_reset_view_clears [reset_clear_pins u_regs*u_core_rst_sync*]
set register_reset_clears [reset_clear_pins u_reg_rst_sync*]

if {$mode eq "func"} {
  # The clear is asserted at any time and released through the two stages,
  # so its recovery path is bounded by one period of the stages' clock and
  # its removal check is dropped.
  set_max_delay 931 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_clears
  set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_view_clears
  set_false_path -hold -from [get_ports core_rst_n] -to [concat $core_reset_clears $core_reset_view_clears]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n] -to $register_reset_clears
  set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_clears
} else {
  # Every synchronizer runs on scan_clk in shift mode, and scan_mode holds
  # the synchronizers' outputs inactive, so only the clear pins remain.
  set reset_clears [concat $core_reset_clears $core_reset_view_clears $register_reset_clears]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] -to $reset_clears
  set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}] -to $reset_clears
}

# crossings between reg_clk and core_clk
if {$mode eq "func"} {
  set core_first_stages [get_pins -hierarchical {u_regs*u_request_sync*first_stage*/D u_regs*u_core_running_sync*first_stage*/D}]
  set register_first_stages [get_pins -hierarchical u_regs*u_core_level_sync*first_stage*/D]
  set settings_bus [get_cells -hierarchical u_regs*shadow_*]
  set status_address [get_cells -hierarchical u_regs*status_addr*]
  set status_data [get_cells -hierarchical u_regs*status_data*]

  # The request levels, and the register side's view of the core reset that
  # holds the core in reset, pass two-flop synchronizers. One destination period
  # bounds the skew between bits, and the hold check has no meaning across
  # asynchronous clocks.
  set_max_delay 931 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_first_stages
  set_false_path -hold -from [get_clocks reg_clk] -to $core_first_stages
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $register_first_stages
  set_false_path -hold -from [get_clocks core_clk] -to $register_first_stages

  # The settings bus and the status address are held stable while their
  # request is high and are sampled only after the synchronized request rises,
  # so they need arrive within one core_clk period.
  set_max_delay 931 -ignore_clock_latency -from [concat $settings_bus $status_address] -to [get_clocks core_clk]
  set_false_path -hold -from [concat $settings_bus $status_address] -to [get_clocks core_clk]

  # The status data is held while the acknowledge is high and is sampled only
  # after the synchronized acknowledge rises, so it need arrive within one
  # reg_clk period.
  set_max_delay 10000 -ignore_clock_latency -from $status_data -to [get_clocks reg_clk]
  set_false_path -hold -from $status_data -to [get_clocks reg_clk]
}

# scan chains between the two clock trees
if {$mode eq "func"} {
  set core_scan_inputs {}
  foreach pin [all_registers -clock core_clk -data_pins] {
    if {[get_name $pin] eq "SI"} {
      lappend core_scan_inputs $pin
    }
  }
  if {[llength $core_scan_inputs]} {
    # Chains lead with the register tree's flops and pass to the core tree
    # once, through a lockup latch into a scan input, which scan_en = 0
    # deselects in func mode. The crossing is bounded by one core_clk period
    # like any other, and its hold check is dropped.
    set_max_delay 931 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_scan_inputs
    set_false_path -hold -from [get_clocks reg_clk] -to $core_scan_inputs
  }
}
