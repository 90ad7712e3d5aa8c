# Static IR drop of a layout's grid as the sign-off command's ir check sets it
# up: the kit's resistances (signoff/block.py), each instance's power from a
# table (instance, watts; the check's power/instances.tsv total with the
# limits' macro_mw added), fed at the M9 pins. On d10 it gave the check's
# 36.9 mV. SCALE="M8 0.001" scales a layer's resistance, to see where the
# drop sits. Runs in the sign-off command's OpenROAD.
#   IN_DEF=build/trial/x.def POWERS=powers.tsv NETS="VDD VSS" OUT=build/trial/x \
#     openroad -no_init -exit scripts/ir_trial.tcl
set lefs /opt/orfs/flow/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
  fakeregfile_128x64.lef} {
  read_lef $lefs/$lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
if {[info exists ::env(SCALE)]} {
  foreach {layer factor} $::env(SCALE) { dict set ohms $layer [expr {[dict get $ohms $layer] * $factor}] }
}
dict for {layer value} $ohms {
  set found [$tech findLayer $layer]
  if {$found ne "NULL"} { $found setResistance $value }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set stream [open $::env(POWERS) r]
set watts [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $stream
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name] }
}
foreach net $::env(NETS) {
  analyze_power_grid -net $net -voltage_file $::env(OUT).$net.voltage.csv
}
