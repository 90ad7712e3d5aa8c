# One mode and one corner a session, on extracted parasitics. Every cell of
# the release keeps its size and place (ECO_RELEASE_CELLS names them, else
# every cell of the start database), so misses are mended with new cells and
# with the sizes and places of the cells that an earlier ECO step added. New
# cells take the prefix eco_.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::SIGNOFF_MODE $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(ECO_SPEF)
}

# misses against the margins
set hold_margin [expr {$::env(ECO_HOLD_MARGIN)}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN)}]
set hold [worst_slack -min]
set setup [worst_slack -max]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
utl::info FLW 981 [format "%s mode, %s corner, before the ECO: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $::SIGNOFF_MODE $::env(CORNERS) $setup $hold $slews $capacitances]

if {$hold >= $hold_margin && $setup >= $setup_margin && $slews == 0 && $capacitances == 0} {
  utl::info FLW 982 "$::SIGNOFF_MODE mode, $::env(CORNERS) corner: nothing to mend"
  exit
}

# release cells held
remove_fillers
set block [ord::get_db_block]
set release [dict create]
if {[info exists ::env(ECO_RELEASE_CELLS)]} {
  set stream [open $::env(ECO_RELEASE_CELLS)]
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set release $name 1
  }
  close $stream
}
set before [dict create]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {![info exists ::env(ECO_RELEASE_CELLS)] || [dict exists $release $name]} {
    lappend held $name
    $inst setDoNotTouch 1
  }
}
set held [lsort $held]

global_route -start_incremental
if {$slews || $capacitances} {
  repair_design
}
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -verbose
}
if {[worst_slack -min] < $hold_margin} {
  set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose {*}$hold_args
}

# new cells named by rule
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
foreach inst $added {
  set name eco_[$inst getName]
  set copy 0
  while {[$block findInst $name] ne "NULL"} {
    set name eco_[$inst getName]_[incr copy]
  }
  if {![$inst rename $name]} {
    utl::error FLW 988 "cannot rename [$inst getName] to $name"
  }
}

foreach name $held {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  $inst setPlacementStatus [lindex [dict get $before $name] 2]
  $inst setDoNotTouch 0
}

# Every net on a new, resized or moved cell loses its wires, so that the
# router reaches the new pins from scratch.
set changed 0
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[lsearch -sorted -exact $held $name] >= 0} {
    incr changed
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {$changed} {
  utl::error FLW 987 "$changed release cells were resized or moved"
}
utl::info FLW 983 "[llength $added] cells added, $touched new, resized or moved"

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/hold_eco_$::SIGNOFF_MODE.rpt
set stream [open $::env(REPORTS_DIR)/hold_eco_$::SIGNOFF_MODE.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  utl::warn FLW 986 "$markers router violations are left after the $::SIGNOFF_MODE-mode ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 984 "placement violations after the ECO: [check_placement -verbose]"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
