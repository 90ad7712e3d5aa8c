# The router worked on the run-time copy of the SRAM abstract. Its wires are
# checked here against the kit's own abstract, which sign-off reads, and the
# few that come too near the supply stripes at the pin columns are routed
# again.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)
# A database read from DEF has no global connection rules, and the final
# report's global_connect then left the 27 buffers that post_cts.tcl adds
# (clock_early_*) off the supply nets, which stops sign-off's ir check.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 -verbose 1 \
  -output_drc $::env(REPORT)

set stream [open $::env(REPORT)]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  utl::warn FLW 981 "$markers router violations are left against the kit's SRAM abstract, for the ECO stage, see $::env(REPORT)"
}
write_db $::env(ODB)
