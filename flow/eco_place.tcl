# Placement and setup repair of the patch's cells before they are routed.
# The patch places each new cell at the mean of its pins, and the logic it
# copies has the sizes of the synthesized netlist, which missed setup at SS
# by over 900 ps on the read pointer's loop. The new cells are placed again
# among the release's locked cells, then sized and buffered on estimated
# wires, with every release cell held.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# release cells held
set block [ord::get_db_block]
set stream [open $::env(ECO_RELEASE_CELLS)]
set release [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set release $name 1
}
close $stream
set before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[dict exists $release $name]} {
    $inst setDoNotTouch 1
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

global_route -start_incremental
estimate_parasitics -placement
utl::info FLW 950 [format "setup at SS before placement: %.1f ps" [worst_slack -max]]

global_placement -incremental -skip_io
detailed_placement
estimate_parasitics -placement
utl::info FLW 951 [format "setup at SS after placement: %.1f ps" [worst_slack -max]]

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement
utl::info FLW 952 [format "setup at SS after repair: %.1f ps" [worst_slack -max]]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
    $inst setDoNotTouch 0
  }
}

# Every net on a new, resized or moved cell loses its wires.
set changed 0
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $release $name]} {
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
  utl::error FLW 953 "$changed release cells were resized or moved"
}
utl::info FLW 954 "$touched cells new, resized or moved"
utl::info FLW 955 "placement violations: [check_placement -verbose]"
orfs_write_db $::env(ECO_OUTPUT)
