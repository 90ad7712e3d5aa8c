read_db $::env(ODB)
set block [ord::get_db_block]

# first scan flop by name
set names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  utl::error FLW 986 "no scan flop in $::env(ODB)"
}
set flop [$block findInst [lindex [lsort $names] 0]]
set scan_enable [$flop findITerm SE]
puts "scan flop [$flop getName], SE on [[$scan_enable getNet] getName]"

# The tie-low case keeps SE at 0 in the timer, so only the trace back to
# scan_en can catch it. The functional case takes the flop's own D net.
switch $::env(SE_NET) {
  tie {
    set master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
    set tie [odb::dbInst_create $block $master scan_enable_test_tie]
    lassign [$flop getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_enable_test_low]
    [$tie findITerm L] connect $net
  }
  functional {
    set net [[$flop findITerm D] getNet]
  }
  default {
    utl::error FLW 987 "SE_NET must be tie or functional, not $::env(SE_NET)"
  }
}
$scan_enable disconnect
$scan_enable connect $net
puts "scan flop [$flop getName], SE moved to [$net getName]"

write_db $::env(OUTPUT)
