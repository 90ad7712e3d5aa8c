# Detailed route of the nets that the patch left without wires. Wires that
# are still sound stay, though the router may move them to make way.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT)

set report $::env(REPORTS_DIR)/eco_route.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1 -output_drc $report
set stream [open $report]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  utl::warn FLW 996 "$markers router violations are left after the patch's route"
}
utl::info FLW 977 "wiring faults after the patch's route: [check_wiring]"

filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 994 "placement violations after the patch: [check_placement -verbose]"
orfs_write_db $::env(ECO_OUTPUT)
