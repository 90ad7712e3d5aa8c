# Shift mode is timed in a session of its own, on the database that the
# func-mode repair left, because one session holds one mode. After global
# route the repair works on its parasitics and updates the routes it touches.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/clock_sinks.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_STAGE).odb
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
set routed [string match 5_* $::env(HOLD_STAGE)]
set parasitics [expr {$routed ? "-global_routing" : "-placement"}]
estimate_parasitics $parasitics
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set scene [lindex $::env(CORNERS) 0]
set delay_buffers {}

# In shift mode scan_clk drives both root muxes, and the register tree, which
# is far smaller, comes out early. Its mux's scan_clk input is delayed until
# the two trees agree at SS, which leaves func mode as it is. They are
# matched once, when the tree is new.
if {[$block findInst scan_clk_delay_0] eq "NULL"} {
  set muxes [lsort -integer -index 1 [lmap mux [root_muxes $block] { list $mux [llength [tree_sinks $mux]] }]]
  set register_mux [lindex $muxes 0 0]
  set core_mux [lindex $muxes end 0]
  proc tree_mean {mux scene} {
    mean [lmap pin [tree_sinks $mux] { clock_arrival scan_clk $pin $scene }]
  }
  set core_mean [tree_mean $core_mux $scene]

  set delay_masters [lmap name {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L} {
    [ord::get_db] findMaster $name
  }]
  set register_mean [tree_mean $register_mux $scene]
  unset_dont_touch [get_cells [$register_mux getName]]
  set delays 0
  while {$core_mean - $register_mean > 5} {
    set best {}
    foreach master $delay_masters {
      set buffer [buffer_input [$register_mux findITerm B1] $master scan_clk_delay_$delays]
      estimate_parasitics $parasitics
      set gap [expr {$core_mean - [tree_mean $register_mux $scene]}]
      unbuffer_input [$register_mux findITerm B1] $buffer
      if {$gap > -5 && (![llength $best] || abs($gap) < [lindex $best 0])} {
        set best [list [expr {abs($gap)}] $master]
      }
    }
    if {![llength $best]} {
      break
    }
    buffer_input [$register_mux findITerm B1] [lindex $best 1] scan_clk_delay_$delays
    lappend delay_buffers scan_clk_delay_$delays
    estimate_parasitics $parasitics
    set register_mean [tree_mean $register_mux $scene]
    incr delays
  }
  set_dont_touch [get_cells [$register_mux getName]]
  puts [format "clock tree: in shift mode the register tree arrives at %.1f ps after %d delay buffers, the core tree at %.1f ps" \
    $register_mean $delays $core_mean]
}

report_worst_slack -min
if {$routed} {
  global_route -start_incremental
}
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose {*}$hold_args
detailed_placement
if {$routed} {
  global_route -end_incremental
}
if {[llength $delay_buffers]} {
  hold_cells $delay_buffers
}
utl::info FLW 971 "placement violations after shift-mode hold repair: [check_placement -verbose]"
estimate_parasitics $parasitics
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_STAGE).odb
