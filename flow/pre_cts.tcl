source $::env(FLOW_DIR)/clock_sinks.tcl
set block [ord::get_db_block]

# root muxes and lane gates, which the tree must keep as they are
set ::clock_gate_count [llength [root_muxes $block]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr ::clock_gate_count
  }
}

# Each lane clock gate stands at the centre of the registers that it drives,
# at the root of its own subtree.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 942 "clock gate [$inst getName] drives no register"
  }
  move_to $inst [expr {$x / $count}] [expr {$y / $count}]
}

# In shift mode scan_clk enters at the west edge and crosses the die to the
# core mux, which the tree builder moves to the root of its tree. Its port
# buffer is sized to drive that trunk alone, and the trunk is priced and
# routed as a clock wire and held against repair. A second buffer at the
# west edge, with a signal net ahead of it, had put about 30 ps more into
# every scan_clk path.
set trunk_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end-2]]
set port_buffer {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  utl::error FLW 943 "scan_clk has no port buffer"
}
$port_buffer swapMaster $trunk_master
set held [list [$port_buffer getName]]

# The register mux stays beside the port and gets a buffer of its own, ahead
# of the delay buffers that match its tree in shift mode.
foreach mux [root_muxes $block] {
  if {[[[$mux findITerm A1] getNet] getName] eq "reg_clk"} {
    lappend held [[buffer_input [$mux findITerm B1] $trunk_master "[plain_name [$mux getName]]_scan_clk_buffer"] getName]
  }
}
set trunk [[$port_buffer findITerm Y] getNet]
$trunk setSigType CLOCK
$trunk setDoNotTouch 1

# Each mux's select inverter stands beside it, so that the inverted select
# has no long wire of its own.
foreach mux [root_muxes $block] {
  foreach iterm [[[$mux findITerm A2] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$mux getBBox]
      move_to [$iterm getInst] [$box xMax] [$box yMin]
    }
  }
}

# Every port that switches must leave through a buffer. The scan outputs are
# driven by the gates that the chain stitching added, so each gets one here,
# at its port.
set port_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set port_net [$bterm getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$index"]
  set net [odb::dbNet_create $block "scan_out_gated_$index"]
  $driver disconnect
  $driver connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  move_to $buffer [$box xMin] [$box yMin]
}

# The tree builder copies the register clock's mux to spread its load, which
# the check after the tree refuses, so that mux is held as it is. Holding the
# core clock's mux as well costs its tree about 60 ps of insertion delay.
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets reg_clk] -filter "direction == input"]]

# Sinks with an early offset leave the clock until the tree is built.
set ::detached_clock_pins {}
foreach entry $::skew_schedule {
  if {[dict get $entry planned SS] >= 0} {
    continue
  }
  foreach pattern [dict get $entry sinks] {
    foreach pin [get_pins $pattern] {
      set iterm [sta::sta_to_db_pin $pin]
      lappend ::detached_clock_pins [list [dict get $entry group] [get_full_name $pin] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::detached_clock_pins] early sinks detached before the tree"

detailed_placement
hold_cells $held
