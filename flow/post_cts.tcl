source $::env(FLOW_DIR)/clock_sinks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# SS and FF scenes, in the order the flow defines its corners
if {[llength $::env(CORNERS)] != 2} {
  utl::error FLW 960 "expected a slow and a fast corner, got $::env(CORNERS)"
}
set scenes [dict create SS [lindex $::env(CORNERS) 0] FF [lindex $::env(CORNERS) 1]]
estimate_parasitics -placement

# the tree builder must neither copy nor drop a root mux or a lane gate
set gates [llength [root_muxes $block]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
if {$gates != $::clock_gate_count} {
  utl::error FLW 961 "the clock network holds $gates muxes and gates after the tree, $::clock_gate_count before"
}

# tree buffers below a root net, lane gates excluded
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend found $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Early sinks are hung in clusters, each through a buffer of its own at the
# cluster's centre, on the tree node whose arrival gives the planned offset.
# Candidates are tried in turn, and each try is timed at SS and FF, so that
# the choice keeps the worse of the two corners closest to its plan.
set clock_of_root {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_root [get_full_name $source] [get_name $clock]
  }
}
set masters [lmap name $::env(CTS_BUF_LIST) { [ord::get_db] findMaster $name }]

set clusters {}
foreach record $::detached_clock_pins {
  lassign $record group name net_name
  set iterm [$block findITerm $name]
  set box [$iterm getBBox]
  dict lappend clusters [list $group $net_name] [list $iterm [$box xMin] [$box yMin]]
}

set early_index 0
set early_buffers {}
dict for {key members} $clusters {
  lassign $key group net_name
  set root [$block findNet $net_name]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set mux [$driver getInst]
  set port [lindex [[[$mux findITerm A1] getNet] getBTerms] 0]
  set clock [dict get $clock_of_root [$port getName]]
  set reference {}
  set target {}
  dict for {corner scene} $scenes {
    dict set reference $corner [mean [lmap pin [unscheduled_sinks $clock] { clock_arrival $clock $pin $scene }]]
    dict set target $corner [expr {[dict get $reference $corner] + [planned_offset $group $corner]}]
  }
  set slow_target [dict get $target SS]
  set buffers [tree_buffers $root]

  # one cluster per pin channel: pins closer than 10 um in x share a buffer
  set members [lsort -real -index 1 $members]
  set groups {}
  set current {}
  set last_x {}
  foreach member $members {
    set x [lindex $member 1]
    if {$last_x ne "" && $x - $last_x > 10 * $dbu} {
      lappend groups $current
      set current {}
    }
    lappend current $member
    set last_x $x
  }
  lappend groups $current

  foreach pins $groups {
    set x [expr {round([mean [lmap pin $pins { lindex $pin 1 }]])}]
    set y [expr {round([mean [lmap pin $pins { lindex $pin 2 }]])}]
    set candidates {}
    foreach inst $buffers {
      lassign [centre $inst] bx by
      set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
      if {$distance > 60} {
        continue
      }
      set arrival [clock_arrival $clock [sta::db_to_sta_pin [$inst findITerm Y]] [dict get $scenes SS]]
      if {$arrival > $slow_target - 10} {
        continue
      }
      lappend candidates [list $inst [expr {abs($slow_target - 30 - $arrival) + $distance / 4}] $arrival $distance]
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 7]
    if {![llength $candidates]} {
      utl::error FLW 962 "no tree node within reach of the $group at [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }

    set name "clock_early_$early_index"
    incr early_index
    set best {}
    foreach candidate $candidates {
      set node_net [[[lindex $candidate 0] findITerm Y] getNet]
      foreach master $masters {
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $node_net
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
          [lindex $pin 0] connect $net
        }
        $buffer setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set arrival {}
        set error 0
        dict for {corner scene} $scenes {
          dict set arrival $corner [mean [lmap pin $pins { clock_arrival $clock [sta::db_to_sta_pin [lindex $pin 0]] $scene }]]
          set error [expr {max($error, abs([dict get $arrival $corner] - [dict get $target $corner]))}]
        }
        if {![llength $best] || $error < [lindex $best 0]} {
          set best [list $error [lindex $candidate 0] $master $arrival]
        }
        foreach pin $pins {
          [lindex $pin 0] disconnect
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
    }

    lassign $best error node master arrival
    lappend early_buffers $name
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$node findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set report {}
    foreach corner {SS FF} {
      lappend report [format "%s %.1f ps against %.1f planned (mean %.1f)" $corner [dict get $arrival $corner] \
        [dict get $target $corner] [dict get $reference $corner]]
    }
    puts "clock tree: $group, [llength $pins] pins on $name ([$master getName]) after [$node getName], [join $report {, }]"
  }
}
estimate_parasitics -placement

# timing with the built tree: port budgets move to the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
estimate_parasitics -placement

# The test-mode nets, scan_mode and scan_en with the buffers behind them, are
# constant in either mode but reach every lane clock gate and scan flop. The
# router's timer puts the slew at the far end of such a long net at about
# half of what sign-off's finds, so repair by slew leaves them over the limit
# (250 um of wire on one buffer came out 30 ps over). They are cut by length
# instead, with every other net held, and with the case analysis lifted
# because repair leaves the nets of constant ports alone.
set test_nets {}
set nets [lmap port {scan_mode scan_en} { [$block findBTerm $port] getNet }]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    lappend test_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && $net ni $test_nets} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -max_wire_length 60 -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_mode scan_en}]
foreach net $held_nets {
  $net setDoNotTouch 0
}
repair_timing_helper {*}[expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
detailed_placement
hold_cells $early_buffers
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
utl::info FLW 963 "placement violations after the tree: [check_placement -verbose]"
