read_db $::env(ODB)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$corner ne "" && $mode eq ""} {
  utl::error FLW 983 "a corner needs a mode"
}

# one corner's libraries, of each threshold flavour that the design uses
if {$corner ne ""} {
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict set flavours $flavour 1
    }
  }
  foreach flavour [dict keys $flavours] {
    set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2\[0-4\]*.lib*]
    if {[llength $libraries] != 5} {
      utl::error FLW 981 "found [llength $libraries] ${flavour}VT $corner libraries in $lib_dir, expected 5"
    }
    foreach library [lsort $libraries] {
      read_liberty $library
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(OUTPUT) w]
puts $output "database\t$::env(ODB)"
puts $output "corner\t$corner"
puts $output "mode\t$mode"

# areas
set core [$block getCoreArea]
puts $output [format "core\t%.4f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $output [format "cell\t%s\t%s\t%s\t%.6f" [$inst getName] [$master getName] [$master getType] $area]
}

if {$corner eq ""} {
  close $output
  exit
}

# the mode's constraints with the tree's own delays
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  puts $output "clock\t[get_name $clock]"
}
source $::env(PROJECT_DIR)/flow/layer_rc.tcl

# The derates are taken off, so that insertion delay and skew are the tree's
# own. Timing sign-off applies them to the paths.
unset_timing_derate

# extracted parasitics once routed, estimates before
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts $output "parasitics\t$::env(SPEF)"
} elseif {$routed} {
  utl::error FLW 982 "$::env(ODB) is routed, but no SPEF is given"
} else {
  estimate_parasitics -placement
  puts $output "parasitics\testimated from the placement"
}

# scheduled sinks
source $::env(SKEW_SCHEDULE)
set scheduled {}
foreach entry $skew_schedule {
  set group [dict get $entry group]
  set count 0
  foreach pattern [dict get $entry sinks] {
    foreach pin [get_pins -quiet $pattern] {
      dict set scheduled [get_full_name $pin] $group
      incr count
    }
  }
  if {![dict exists $entry planned $corner]} {
    utl::error FLW 984 "the skew schedule plans no $corner arrival for the $group"
  }
  set reason [regsub -all {\s+} [dict get $entry reason] " "]
  puts $output "group\t$group\t[dict get $entry planned $corner]\t$count\t[join [dict get $entry sinks] " "]\t$reason"
}

# Register clock pins, and the clock pins of the macros, whose write clocks
# launch nothing and so are no register clock to the timer.
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]
          && ![get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
}

# arrival at every sink, and the cell that drives its net; lane clock gates
# are roots of subtrees, not sinks
foreach pin $sinks {
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  set arrival [get_property $pin arrival_max_rise]
  set driver -
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
  }
  set group [expr {[dict exists $scheduled $name] ? [dict get $scheduled $name] : "-"}]
  puts $output [format "sink\t%s\t%s\t%s\t%s\t%s" $name [join $clocks ,] $arrival $driver $group]
}
close $output
