# each design's own schedule, release 1.x's by default
if {[info exists ::env(SKEW_SCHEDULE)]} {
  source $::env(SKEW_SCHEDULE)
} else {
  source $::env(FLOW_DIR)/skew_schedule.tcl
}

# Rising-edge arrival of a clock at a pin, midway between early and late as
# sign-off takes it.
proc clock_arrival {clock pin {scene ""}} {
  set command [list report_arrival -digits 3 $pin]
  if {$scene ne ""} {
    lappend command -scene $scene
  }
  with_output_to_variable text $command
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 951 "no rising edge of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# planned offset of a group at SS or FF
proc planned_offset {group corner} {
  foreach entry $::skew_schedule {
    if {[dict get $entry group] eq $group} {
      return [dict get $entry planned $corner]
    }
  }
  utl::error FLW 952 "no group $group in the skew schedule"
}

# group name -> its sink pins
proc scheduled_sinks {} {
  set groups {}
  foreach entry $::skew_schedule {
    set pins {}
    foreach pattern [dict get $entry sinks] {
      lappend pins {*}[get_pins -quiet $pattern]
    }
    dict set groups [dict get $entry group] $pins
  }
  return $groups
}

# register clock pins of a clock outside the schedule, clock gates aside
proc unscheduled_sinks {clock} {
  set scheduled {}
  dict for {group pins} [scheduled_sinks] {
    foreach pin $pins {
      dict set scheduled [get_full_name $pin] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $scheduled [get_full_name $pin]]} {
      continue
    }
    if {[string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A cell name built from an instance name, free of the characters that the
# parasitics files of later steps would have to escape. The flow's own nets
# take the suffix _net, because a parasitics file whose net and instance
# share a name loses that net's wire in the sign-off timer.
proc plain_name {name} {
  regsub -all {[].[/\\]} $name _
}

# Cells that the flow places by hand are held against later repair, which
# would otherwise move or resize them where the mode at hand does not time
# them. Call once the cells are legal.
proc hold_cells {names} {
  foreach name $names {
    set_dont_touch [get_cells $name]
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}

# places a cell, kept inside the core
proc move_to {inst x y} {
  set core [[$inst getBlock] getCoreArea]
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# register clock pins below a root mux, through buffers, inverters and gates
proc tree_sinks {mux} {
  set pins {}
  set nets [list [[$mux findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
          continue
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match ICG* [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm GCLK] getNet]
        } elseif {[$master isSequential]} {
          lappend pins [sta::db_to_sta_pin $iterm]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# the root clock muxes, which select scan_clk in shift mode
proc root_muxes {block} {
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match *clk_mux* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
      lappend muxes $inst
    }
  }
  return $muxes
}

# puts a buffer in front of one input pin, beside its cell
proc buffer_input {iterm master name} {
  set inst [$iterm getInst]
  set block [$inst getBlock]
  set upstream [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  set box [$inst getBBox]
  move_to $buffer [expr {[$box xMin] - [$master getWidth]}] [$box yMax]
  return $buffer
}

proc unbuffer_input {iterm buffer} {
  set upstream [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $upstream
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
