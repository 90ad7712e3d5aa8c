set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# bits of a bus in index order
proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spreads the ports evenly along one edge, in the order given, each on a track
# of its layer (offset 0.012 um, pitch 0.048 um on M4 and M5).
proc place_edge {edge layer ports length height} {
  set margin 2.0
  set step [expr {($length - 2 * $margin) / [llength $ports]}]
  set position $margin
  foreach port $ports {
    set along [expr {0.012 + round(($position + $step / 2 - 0.012) / 0.048) * 0.048}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $height] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts "pins: [llength $ports] on the $edge edge, $layer, [format %.3f $step] um apart"
}

# receive phy, south edge, in lane order from the west end
set rx_word [bus_bits $block rx_word]
set rx_valid [bus_bits $block rx_valid]
set south {}
for {set lane 0} {$lane < [llength $rx_valid]} {incr lane} {
  lappend south {*}[lrange $rx_word [expr {$lane * 67}] [expr {$lane * 67 + 66}]] [lindex $rx_valid $lane]
}
place_edge south $::env(PIN_LAYER_VERTICAL) $south $die_width $die_height

# transmit phy, north edge, with the core clock and reset in the middle
set tx_word [bus_bits $block tx_word]
set tx_req [bus_bits $block tx_req]
set north {}
for {set lane 0} {$lane < [llength $tx_req]} {incr lane} {
  if {$lane == [llength $tx_req] / 2} {
    lappend north core_clk core_rst_n
  }
  lappend north {*}[lrange $tx_word [expr {$lane * 67}] [expr {$lane * 67 + 66}]] [lindex $tx_req $lane]
}
place_edge north $::env(PIN_LAYER_VERTICAL) $north $die_width $die_height

# register and scan ports, west edge, from the south end
set west [list reg_clk reg_rst_n reg_req reg_we {*}[bus_bits $block reg_addr] {*}[bus_bits $block reg_wdata] \
  reg_ack {*}[bus_bits $block reg_rdata] scan_clk scan_mode scan_en \
  {*}[bus_bits $block scan_in] {*}[bus_bits $block scan_out]]
place_edge west $::env(PIN_LAYER_HORIZONTAL) $west $die_height $die_height

set placed [llength [concat $south $north $west]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 903 "placed $placed pins of [llength [$block getBTerms]] ports"
}
