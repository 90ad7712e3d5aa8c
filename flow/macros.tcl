set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# macros by master, numbered by their generate index
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {.*\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 901 "macro [$inst getName] carries no index in its name"
    }
    lappend macros [list $index $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 8} {
  utl::error FLW 902 "expected eight macros, found [llength $macros]"
}

# row height and pin pitch both divide 2.16 um, so the pins land on M4 tracks
set macro_width [expr {[[[lindex $macros 0 1] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0 1] getMaster] getHeight] / double($dbu)}]
set row_y [expr {$core_y + round(($core_height - $macro_height) / 2 / 2.16) * 2.16}]

# Pairs stand in index order across the middle half of the core, pair k
# centred at (4k + 10) / 32 of the width, and the even macro is mirrored so
# that both face the pair's pin channel. At twelve receive lanes this puts
# each macro 20 to 30 um from its write lanes, which the write paths' slack
# covers.
foreach {even odd} $macros {
  set pair [expr {[lindex $even 0] / 2}]
  set centre [expr {$core_x + (4 * $pair + 10) / 32.0 * $core_width}]
  set west_x [expr {round(($centre - $channel / 2 - $macro_width) / 0.048) * 0.048 + 0.016}]
  set east_x [expr {round(($centre + $channel / 2) / 0.048) * 0.048}]
  place_macro -macro_name [[lindex $even 1] getName] -location [list $west_x $row_y] -orientation MY -exact
  place_macro -macro_name [[lindex $odd 1] getName] -location [list $east_x $row_y] -orientation R0 -exact
}

# halos, and pin channels that global placement leaves to the legalizer, so
# that hold buffers and tie cells of the macro inputs can still go there
foreach entry $macros {
  set inst [lindex $entry 1]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
foreach {even odd} $macros {
  set west_box [[lindex $even 1] getBBox]
  set east_box [[lindex $odd 1] getBBox]
  create_blockage -soft -region [list \
    [expr {[$west_box xMax] / double($dbu) + $halo_x}] [expr {[$west_box yMin] / double($dbu) - $halo_y}] \
    [expr {[$east_box xMin] / double($dbu) - $halo_x}] [expr {[$east_box yMax] / double($dbu) + $halo_y}]]
}

# M3 keep-out along each pin column, so that the last 0.5 um into a pin runs
# on M4. A via from M3 next to a pin put the wire's end within the
# end-of-line keep-out of the supply stripe beside it, which the router
# could not mend against the kit's abstract (runs k02 and d13).
set keepout 0.5
set m3 [[ord::get_db_tech] findLayer M3]
foreach entry $macros {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + round($keepout * $dbu)}]
  } else {
    set x0 [expr {[$box xMin] - round($keepout * $dbu)}]
    set x1 [$box xMin]
  }
  odb::dbObstruction_create $block $m3 $x0 [$box yMin] $x1 [$box yMax]
}

foreach entry $macros {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "macro %d %s at %.3f %.3f %s" [lindex $entry 0] [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
