# Nets that the route's second pass left with violations against the kit's
# SRAM abstract lose their wires and are routed again from a new global
# route, before the layout is extracted.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

set stream [open $::env(ECO_MARKERS)]
set marked {}
foreach {- name} [regexp -all -inline {net:(\S+)} [read $stream]] {
  if {$name ni {VDD VSS} && $name ni $marked} {
    lappend marked $name
  }
}
close $stream
utl::info FLW 995 "[llength $marked] nets with router violations: $marked"
if {![llength $marked]} {
  exit
}

remove_fillers
global_route -start_incremental
foreach name $marked {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_markers.rpt

set stream [open $::env(REPORTS_DIR)/5_4_eco_markers.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  utl::warn FLW 996 "$markers router violations are left after routing the marked nets again"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
