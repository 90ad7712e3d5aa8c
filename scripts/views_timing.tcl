set side $::env(SIDE)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set physical [expr {[info commands ord::get_db] ne ""}]
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# the block as routed, or its views in a wrapper as chip integration reads them
if {$side eq "block"} {
  read_db $::env(ODB)
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF)
} else {
  if {$physical} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(LEF)
  }
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
  source $::env(CONTEXT)
}

set output [open $::env(OUTPUT) w]
puts $output "side\t$side"
puts $output "mode\t$mode"
puts $output "corner\t$corner"
if {$side eq "model"} {
  set model_cell [get_lib_cells -of_objects [get_cells u_block]]
  puts $output "library\t[get_name [get_property $model_cell library]]"
}

# outline and pins, of the routed die or of the abstract
if {$physical} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$side eq "block"} {
    set die [$block getDieArea]
    set pins 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    puts $output [format "outline\t%.3f\t%.3f\t%d" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $pins]
  } else {
    set master [[$block findInst u_block] getMaster]
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [llength [$mterm getMPins]]} {
        incr pins
      }
    }
    puts $output [format "outline\t%.3f\t%.3f\t%d" [expr {[$master getWidth] / double($dbu)}] \
      [expr {[$master getHeight] / double($dbu)}] $pins]
  }
}

# The wrapper takes the block's clocks, test-mode constants, output loads and
# derates from the block's constraints as written out. The model's delay arcs
# carry no derate, so the wrapper must apply the block's, as the chip's own
# constraints will.
if {$side eq "block"} {
  write_sdc $::env(CONTEXT).sdc
  set written [open $::env(CONTEXT).sdc]
  set context [open $::env(CONTEXT) w]
  foreach line [split [read $written] \n] {
    if {[regexp {^(create_clock|set_propagated_clock|set_case_analysis|set_load|set_timing_derate) } $line]} {
      puts $context $line
    }
  }
  close $written
  close $context
}

# Port timing at the clock pin: every budgeted port gets a delay of 0 on its
# own clock, with no uncertainty, so that the slack is the block's own
# requirement or clock-to-output and nothing of the budget. The resets, and
# scan_in in func mode, are bounded by set_max_delay and have no budget.
set_clock_uncertainty 0 [all_clocks]
if {$mode eq "func"} {
  set groups {
    receive input core_clk {rx_word[*] rx_valid[*]}
    request input core_clk {tx_req[*]}
    transmit output core_clk {tx_word[*]}
    "register inputs" input reg_clk {reg_req reg_we reg_addr[*] reg_wdata[*]}
    "register outputs" output reg_clk {reg_ack reg_rdata[*]}
  }
} else {
  set groups {
    receive input scan_clk {rx_word[*] rx_valid[*]}
    request input scan_clk {tx_req[*]}
    transmit output scan_clk {tx_word[*]}
    "register inputs" input scan_clk {reg_req reg_we reg_addr[*] reg_wdata[*]}
    "register outputs" output scan_clk {reg_ack reg_rdata[*]}
    "scan inputs" input scan_clk {scan_in[*]}
    "scan outputs" output scan_clk {scan_out[*]}
  }
}
set clocks {}
foreach {group direction clock patterns} $groups {
  lappend clocks $clock
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    if {$side eq "block"} {
      unset_input_delay -clock [get_clocks $clock] $ports
    }
    set_input_delay 0 -clock [get_clocks $clock] $ports
  } else {
    if {$side eq "block"} {
      unset_output_delay -clock [get_clocks $clock] $ports
    }
    set_output_delay 0 -clock [get_clocks $clock] $ports
  }
}
foreach clock [lsort -unique $clocks] {
  puts $output [format "period\t%s\t%s" $clock [get_property [get_clocks $clock] period]]
}
foreach {group direction clock patterns} $groups {
  foreach port [get_ports $patterns] {
    puts $output [format "port\t%s\t%s\t%s\t%s\t%s\t%s" $group [get_full_name $port] $direction $clock \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
}
close $output
