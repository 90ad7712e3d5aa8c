# Functional patch on a copy of the routed release database: new cells and
# registers, reconnected register inputs, scan and clock hook-up, placement,
# removal of dead gates and an incremental global route of the touched nets.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 961 "net $name of the patch is not in the database"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# release cells, their places and states
set release [dict create]
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# patch
set stream [open $::env(ECO_PATCH)]
set patch [split [string trim [read $stream]] "\n"]
close $stream
set new_cells {}
set new_registers {}
set reconnected {}
set old_inputs {}
foreach line $patch {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        utl::error FLW 962 "cannot create $name of $master"
      }
      lappend new_cells $inst
    }
    register {
      # the release swapped every flop for the scan flop of its size, whose
      # QN keeps the polarity of the plain flop
      lassign $fields - name master
      if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        utl::error FLW 963 "register $name has no scan twin ($master)"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [db_name $name]]
      lappend new_cells $inst
      lappend new_registers $inst
    }
    pin {
      lassign $fields - name pin kind net_name
      set inst [$block findInst [db_name $name]]
      if {$kind eq "new"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
      } else {
        set net [find_net $net_name]
      }
      [$inst findITerm $pin] connect $net
      touch $net
    }
    reconnect {
      lassign $fields - name pin kind net_name
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 964 "register $name of the patch is not in the database"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      lappend old_inputs $old
      touch $old
      $iterm disconnect
      set net [expr {$kind eq "new" ? [$block findNet $net_name] : [find_net $net_name]}]
      $iterm connect $net
      touch $net
      lappend reconnected $inst
    }
  }
}
utl::info FLW 960 "patch: [llength $new_cells] cells of which [llength $new_registers] registers, [llength $reconnected] register inputs reconnected"

# clock trees
# The root of a clock pin is the clock mux that it reaches through buffers
# and inverters; a lane clock gate on the way marks a gated branch.
set tree_roots [dict create]
proc leaf_root {net} {
  if {[dict exists $::tree_roots [$net getName]]} {
    return [dict get $::tree_roots [$net getName]]
  }
  set start [$net getName]
  set gated 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set root NULL
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root [list [$inst getName] $gated]
      break
    }
  }
  dict set ::tree_roots $start $root
  return $root
}

source $::env(FLOW_DIR)/skew_schedule.tcl
set scheduled {}
foreach entry $::skew_schedule {
  foreach pattern [dict get $entry sinks] {
    lappend scheduled [regsub {/\w+$} $pattern ""]
  }
}
proc is_scheduled {inst} {
  foreach pattern $::scheduled {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

# scan flops of the release with their leaf clock nets, on the core tree
# without a clock gate and outside the skew schedule
set core_mux {}
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [leaf_root $net] root gated
  if {![string match *core_clk_mux* $root] || $gated || [is_scheduled $inst]} {
    continue
  }
  set core_mux $root
  lappend candidates [list $inst {*}[centre $inst] $net]
}
utl::info FLW 968 "[llength $candidates] release flops on the ungated core tree below $core_mux outside the schedule"

# Each new cell starts at the mean of the pins it connects to, found over a
# few rounds so that chains of new cells settle between their anchors. Only
# the driver of a net with many loads counts. A new register goes two thirds
# of the way from there to the nearest flop on the ungated core tree, whose
# leaf will clock it, because a leaf net stretched far out of its cluster
# gave the worst clock slew of the design (45.7 ps at TT) and its latest sink.
proc nearest_candidate {x y} {
  set best {}
  foreach candidate $::candidates {
    set distance [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance {*}$candidate]
    }
  }
  return $best
}

set new_names [lmap inst $new_cells { $inst getName }]
set positions [dict create]
foreach inst $new_cells {
  dict set positions [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set others [lsearch -all -inline -not [$net getITerms] $iterm]
      if {[llength $others] > 8} {
        set driver [driver_of $net]
        set others [expr {$driver eq "NULL" || $driver eq $iterm ? {} : [list $driver]}]
      }
      foreach other $others {
        set owner [$other getInst]
        if {[dict exists $positions [$owner getName]]} {
          set place [dict get $positions [$owner getName]]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [centre $owner]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs]} {
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      if {[lsearch -exact $new_registers $inst] >= 0} {
        lassign [nearest_candidate $x $y] - - flop_x flop_y
        set x [expr {($x + 2.0 * $flop_x) / 3.0}]
        set y [expr {($y + 2.0 * $flop_y) / 3.0}]
      }
      dict set positions [$inst getName] [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  set place [dict get $positions [$inst getName]]
  if {$place eq {}} {
    utl::error FLW 965 "new cell [$inst getName] connects to nothing placed"
  }
  lassign $place x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Release cells are locked while the new ones are legalized, so that only
# new cells move.
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# The legalizer ignores the soft blockages over the SRAM pin channels. New
# logic placed there crowded the pin columns, and the router left spacing
# violations at the SRAM pins, so with ECO_HARD_CHANNELS the channels are
# hard blockages while the new cells are legalized.
set channels {}
if {[info exists ::env(ECO_HARD_CHANNELS)] && $::env(ECO_HARD_CHANNELS)} {
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend channels [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  utl::info FLW 978 "[llength $channels] SRAM pin channels closed to new cells"
}
detailed_placement
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $release [$inst getName]] 0]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && [$inst getLocation] ne [lindex [dict get $release [$inst getName]] 1]} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 966 "$moved release cells moved in legalization"
}
set displacement 0
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  lassign [centre $inst] cx cy
  set displacement [expr {max($displacement, abs($cx - $x) + abs($cy - $y))}]
}
utl::info FLW 967 [format "new cells legalized, largest move %.2f um" [expr {$displacement / double($dbu)}]]

# Each new register takes the leaf net of the nearest such flop, with at most
# three new loads a leaf, so that no leaf slows by more than a few ps.
set leaf_loads [dict create]
set clock_report {}
foreach register $new_registers {
  lassign [centre $register] x y
  set ranked [lsort -integer -index 0 [lmap candidate $candidates {
    list [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}] {*}$candidate
  }]]
  foreach entry $ranked {
    lassign $entry distance flop - - net
    set name [$net getName]
    if {![dict exists $leaf_loads $name] || [dict get $leaf_loads $name] < 3} {
      break
    }
  }
  dict incr leaf_loads $name
  [$register findITerm CLK] connect $net
  touch $net
  set driver [driver_of $net]
  lappend clock_report [format "%s %s %s %s %.1f" [$register getName] $name \
    [[$driver getInst] getName] [[$flop getMaster] getName] [expr {$distance / double($dbu)}]]
}
foreach line $clock_report {
  lassign $line register net driver - distance
  utl::info FLW 969 "clock: $register on $net (driver $driver, nearest flop $distance um away)"
}

# scan chains
# A chain is traced from its scan_in port to each flop's SI pin, through
# lockup latches and the buffers and inverters that repair put on the way.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend found [list lockup $inst]
        } elseif {[string match scan_out_gate_* [$inst getName]]} {
          lappend found [list end $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $found]
}

proc trace_chain {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set after_lockup {}
  set lockups 0
  set lockup 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 970 "chain $chain forks or ends after [llength $members] flops: $loads"
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "end"} {
      break
    } elseif {$kind eq "lockup"} {
      incr lockups
      set lockup 1
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend members $inst
      lappend after_lockup $lockup
      set lockup 0
      set net [[$inst findITerm QN] getNet]
    }
  }
  list $members $lockups $after_lockup
}

proc chain_length {members} {
  set length 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [centre [lindex $members $index-1]] x0 y0
    lassign [centre [lindex $members $index]] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

set chains $::env(SCAN_CHAINS)
set chain_members {}
set chain_lockups {}
set before {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain] members lockups after_lockup
  lappend chain_members $members
  lappend chain_lockups $after_lockup
  lappend before [llength $members]
}
set total [expr {[tcl::mathop::+ {*}$before] + [llength $new_registers]}]
set floor_length [expr {$total / $chains}]
set ceiling_length [expr {($total + $chains - 1) / $chains}]
utl::info FLW 971 "chains before the patch: [join $before { }]"

# A new register goes in front of a chain flop on the core tree whose
# predecessor in the chain is also a core-tree flop, and neither may be a
# synchronizer's first stage, so that no chain gains a lockup, a tree change
# or an end at such a stage. Every chain ends within one flop of the others.
set slots {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_members $chain]
  for {set index 1} {$index < [llength $members]} {incr index} {
    set flop [lindex $members $index]
    set previous [lindex $members $index-1]
    set pass [expr {![lindex $chain_lockups $chain $index]}]
    foreach inst [list $flop $previous] {
      lassign [leaf_root [[$inst findITerm CLK] getNet]] root
      if {$root ne $core_mux || [string match *first_stage* [$inst getName]]} {
        set pass 0
      }
    }
    if {$pass} {
      lappend slots [list $chain $flop {*}[centre $flop]]
    }
  }
}

set pairs {}
foreach register $new_registers {
  lassign [centre $register] x y
  set best [dict create]
  foreach slot $slots {
    lassign $slot chain flop fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {![dict exists $best $chain] || $distance < [lindex [dict get $best $chain] 0]} {
      dict set best $chain [list $distance $flop]
    }
  }
  dict for {chain entry} $best {
    lappend pairs [list [lindex $entry 0] $register $chain [lindex $entry 1]]
  }
}
set pairs [lsort -integer -index 0 $pairs]
set added [lrepeat $chains 0]
set placed [dict create]
set assignment {}
# first every chain below the floor length, then the rest up to the ceiling
foreach phase {floor ceiling} {
  foreach pair $pairs {
    lassign $pair distance register chain flop
    set length [expr {[lindex $before $chain] + [lindex $added $chain]}]
    set limit [expr {$phase eq "floor" ? $floor_length : $ceiling_length}]
    if {[dict exists $placed [$register getName]] || $length >= $limit} {
      continue
    }
    if {[lsearch -exact [lmap entry $assignment { lindex $entry 2 }] $flop] >= 0} {
      continue
    }
    dict set placed [$register getName] 1
    lset added $chain [expr {[lindex $added $chain] + 1}]
    lappend assignment [list $register $chain $flop $distance]
  }
}
if {[dict size $placed] != [llength $new_registers]} {
  utl::error FLW 972 "only [dict size $placed] of [llength $new_registers] new registers found a chain slot"
}

foreach entry $assignment {
  lassign $entry register chain flop distance
  set si [$flop findITerm SI]
  set upstream [$si getNet]
  set data [[$register findITerm QN] getNet]
  [$register findITerm SI] connect $upstream
  [$register findITerm SE] connect [[$flop findITerm SE] getNet]
  $si disconnect
  $si connect $data
  touch $upstream
  touch $data
  touch [[$flop findITerm SE] getNet]
  utl::info FLW 973 [format "scan: %s in chain %d before %s, %.1f um away" [$register getName] $chain \
    [$flop getName] [expr {$distance / double($dbu)}]]
}

# chains after the patch, as the stitching step reports them
set report_file [open $::env(ECO_SCAN_REPORT) w]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain] members lockups
  lappend lengths [llength $members]
  set line [format "chain %2d  flops %5d  lockup latches %d  flop-to-flop distance %.0f um" $chain \
    [llength $members] $lockups [expr {[chain_length $members] / double($dbu)}]]
  puts $line
  puts $report_file $line
}
set summary [format "scan: %d chains, %d to %d flops" $chains \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
puts $summary
puts $report_file $summary
close $report_file
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 974 "chain lengths differ by more than one flop: $lengths"
}

# dead gates
# Logic whose outputs drive nothing once the register inputs are moved is
# removed, back through its inputs until a gate still has a load.
set removed {}
set pending [lmap net $old_inputs { $net getName }]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $driver} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          set outputs_used 1
        }
      }
    }
  }
  if {$outputs_used} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
      lappend inputs [$input getName]
      touch $input
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  lappend pending {*}$inputs
}
set removed_file [open $::env(ECO_REMOVED) w]
puts $removed_file [join $removed "\n"]
close $removed_file
utl::info FLW 975 "[llength $removed] dead cells removed"

# supplies of the new cells, and the wires of every net whose pins changed
global_connect
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
set release_file [open $::env(ECO_RELEASE_CELLS) w]
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    puts $release_file [$inst getName]
  }
}
close $release_file
set touched_file [open $::env(ECO_TOUCHED) w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
utl::info FLW 976 "[dict size $touched] nets touched, $rerouted of them lost their wires"
orfs_write_db $::env(ECO_OUTPUT)
