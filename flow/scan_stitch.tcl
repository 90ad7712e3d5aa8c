set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set gate_master [$db findMaster $::env(SCAN_GATE_CELL)]
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The clock root of a flop is the clock mux that its clock pin reaches
# through clock gates, buffers and inverters.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return NULL
}

# scan flops and their clock roots
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {![string match *clk_mux* $root]} {
    utl::error FLW 921 "scan flop [$inst getName] is clocked from $root, not from a root clock mux"
  }
  dict incr roots $root
  lassign [centre $inst] x y
  lappend flops [list $inst $root $x $y]
}
puts "scan: [llength $flops] scan flops; [join [lmap {root count} $roots { format "%s %d" $root $count }] {, }]"
set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]

# Chains take equal bands of the core by height. Each runs east along the
# lower half of its band and back west along the upper half, so that it starts
# and ends near the scan ports on the west edge. The flops of the smaller clock
# tree, which sit at the west edge, lead the chain, so each chain crosses
# between the trees once at most.
set flops [lsort -integer -index 3 $flops]
set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  set others {}
  set main {}
  foreach flop [concat $lower $upper] {
    if {[lindex $flop 1] eq $main_root} {
      lappend main $flop
    } else {
      lappend others $flop
    }
  }
  set members [concat $others $main]

  # No chain may end, or cross to the other tree, on a synchronizer's first
  # stage, which must feed its second stage alone.
  for {set index 0} {$index < [llength $members]} {incr index} {
    set flop [lindex $members $index]
    set last [expr {$index == [llength $members] - 1}]
    set crossing [expr {!$last && [lindex $members $index+1 1] ne [lindex $flop 1]}]
    if {($last || $crossing) && [string match *first_stage* [[lindex $flop 0] getName]]} {
      set swap [expr {$index - 1}]
      while {$swap >= 0 && ([lindex $members $swap 1] ne [lindex $flop 1]
                            || [string match *first_stage* [[lindex $members $swap 0] getName]])} {
        incr swap -1
      }
      if {$swap < 0} {
        utl::error FLW 922 "chain $chain cannot avoid ending on [[lindex $flop 0] getName]"
      }
      set other [lindex $members $swap]
      set members [lreplace [lreplace $members $swap $swap $flop] $index $index $other]
    }
  }
  lappend order $members
}

# ports: scan_en feeds every SE pin through one buffer, which repair then
# grows into a tree; each scan_in gets a buffer of its own
proc buffer_input {block master port} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master "${port}_buffer"]
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  place_at $buffer [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
  return $buffered
}

set enable_net [buffer_input $block $buffer_master scan_en]

# chains
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  [[lindex $members 0 0] findITerm SI] connect [$in_port getNet]
  buffer_input $block $buffer_master "scan_in\[$chain\]"

  set lockups 0
  set length 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index-1] previous previous_root previous_x previous_y
    lassign [lindex $members $index] flop root x y
    set data [output_net $previous QN]
    incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    if {$root ne $previous_root} {
      # a negative-level latch on the launching clock holds the bit for half a cycle
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $data
      set data [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$lockup findITerm Q] connect $data
      place_at $lockup [expr {($x + $previous_x) / 2}] [expr {($y + $previous_y) / 2}]
      incr lockups
    }
    [$flop findITerm SI] connect $data
  }

  # scan_out is gated by scan_en, so that func mode has no path to it, and
  # takes the place of the tie cell that held the port low
  set last [lindex $members end 0]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out_net]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set out_net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $out_net]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 923 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [output_net $last QN]
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $out_net
  lassign [centre $last] x y
  place_at $gate $x $y

  lappend report [list $chain [llength $members] $lockups [expr {$length / double($dbu)}]]
}

global_connect

set lengths [lmap entry $report { lindex $entry 1 }]
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $report {
  lassign $entry chain count lockups length
  set line [format "chain %2d  flops %5d  lockup latches %d  flop-to-flop distance %.0f um" $chain $count $lockups $length]
  puts $line
  puts $file $line
}
set summary [format "scan: %d chains, %d to %d flops" $chains \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
puts $summary
puts $file $summary
close $file
