set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# Cells, macros and pins only: the power grid and rails would hide them. A
# routed picture also shows the clock nets' wires.
set options {}
set clock_wires [expr {[info exists ::env(IMAGE_CLOCK)] && $::env(IMAGE_CLOCK)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  set shown [expr {$clock_wires && $layer in {M4 M5 M6 M7}}]
  lappend options -display_option [list Layers/$layer $shown]
}
if {$clock_wires} {
  foreach kind {Signal Power Ground Reset Scan} {
    lappend options -display_option [list Nets/$kind false]
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
