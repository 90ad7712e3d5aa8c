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
set marked [expr {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT) ne ""}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  set shown [expr {($clock_wires && $layer in {M4 M5 M6 M7}) || ($marked && $layer eq "M9")}]
  lappend options -display_option [list Layers/$layer $shown]
}
if {$clock_wires} {
  foreach kind {Signal Power Ground Reset Scan} {
    lappend options -display_option [list Nets/$kind false]
  }
}

# Cells named in IMAGE_HIGHLIGHT are marked by a square on M9, which is far
# larger than the cell, because a cell is about one pixel wide at 800 pixels
# and the highlight commands need the interactive window. The squares are
# obstructions of the picture's own copy of the design. In the default
# framing, one square 3 um from the die's right edge made the picture tool
# leave out every standard cell, and so did the default framing of
# kufstein_gbx16's routed picture; framed on the die, the cells are drawn. The
# cells alone go first into IMAGE_BASE and the squares then into IMAGE, both
# framed on the die, and scripts/png_palette.py --marks paints the squares of
# the second over the first in one bright colour, since M9's green is dim on
# the grey cells.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set frame [list -area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]]
if {$marked} {
  set base_options {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend base_options -display_option [list Layers/$layer false]
  }
  save_image -width $::env(IMAGE_WIDTH) {*}$frame {*}$base_options $::env(IMAGE_BASE)
  set block [ord::get_db_block]
  set marker_layer [[[ord::get_db] getTech] findLayer M9]
  set half [expr {2 * [$block getDbUnitsPerMicron]}]
  set stream [open $::env(IMAGE_HIGHLIGHT)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 988 "cell $name of $::env(IMAGE_HIGHLIGHT) is not in $::env(DEF)"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_create $block $marker_layer [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  puts "[llength $names] cells marked"
  foreach kind {Power Ground} {
    lappend options -display_option [list Nets/$kind false]
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$frame {*}$options $::env(IMAGE)
