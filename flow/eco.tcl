# One mode a session, on extracted parasitics of the routed database.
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
utl::info FLW 991 [format "%s mode before the ECO: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $::SIGNOFF_MODE $setup $hold $slews $capacitances]

if {$hold >= $hold_margin && $setup >= $setup_margin && $slews == 0 && $capacitances == 0} {
  utl::info FLW 992 "$::SIGNOFF_MODE mode: nothing to mend"
  exit
}

# repair, with the fillers out of the way and the touched nets routed again
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
if {$slews || $capacitances} {
  repair_design
}
# Hold buffers from the repairs before routing can outlast the skew that
# called for them, which left the tx_req inputs 11 ps of setup with 50 ps of
# hold at FF (run d13d).
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -verbose
}
if {[worst_slack -min] < $hold_margin} {
  set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose {*}$hold_args
}
detailed_placement

# Every net on a new or resized cell loses its wires, so that the router
# reaches the new pins from scratch.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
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
utl::info FLW 993 "$touched cells new or resized"

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_$::SIGNOFF_MODE.rpt
set stream [open $::env(REPORTS_DIR)/5_4_eco_$::SIGNOFF_MODE.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  utl::warn FLW 996 "$markers router violations are left after the $::SIGNOFF_MODE-mode ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 994 "placement violations after the ECO: [check_placement -verbose]"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
