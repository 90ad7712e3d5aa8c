# Repair after a functional patch, one mode a session, on extracted
# parasitics. It follows the release's ECO step and margins, but every cell
# of the release is held in size and place, so only the patch's own cells
# are sized and moved and the rest is mended with new buffers.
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
utl::info FLW 991 [format "%s mode before the repair: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $::SIGNOFF_MODE $setup $hold $slews $capacitances]

if {$hold >= $hold_margin && $setup >= $setup_margin && $slews == 0 && $capacitances == 0} {
  utl::info FLW 992 "$::SIGNOFF_MODE mode: nothing to mend"
  exit
}

# release cells held
set stream [open $::env(ECO_RELEASE_CELLS)]
set release [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set release $name 1
}
close $stream
set block [ord::get_db_block]
set before [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[dict exists $release [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

remove_fillers
global_route -start_incremental
if {$slews || $capacitances} {
  repair_design
}
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -verbose
}
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# Every net on a new, resized or moved cell loses its wires, so that the
# router reaches the new pins from scratch.
set touched 0
set release_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $release $name]} {
    incr release_changed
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
if {$release_changed} {
  utl::error FLW 997 "$release_changed release cells were resized or moved"
}
utl::info FLW 993 "$touched cells new, resized or moved"

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_repair_$::SIGNOFF_MODE.rpt
set stream [open $::env(REPORTS_DIR)/eco_repair_$::SIGNOFF_MODE.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  utl::warn FLW 996 "$markers router violations are left after the $::SIGNOFF_MODE-mode repair"
}
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 994 "placement violations after the repair: [check_placement -verbose]"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
