# The patch's route left spacing violations at the SRAM pin columns, which
# the router cannot mend against the kit's SRAM abstract. The patched layout
# is routed again on the run-time copy of the abstract, as the release's own
# route is, and flow/macro_eco.tcl then checks it against the kit's abstract.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 -verbose 1 \
  -output_drc $::env(REPORT)

set stream [open $::env(REPORT)]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  utl::warn FLW 979 "$markers router violations are left on the run-time SRAM abstract, see $::env(REPORT)"
}
write_def $::env(OUTPUT_DEF)
