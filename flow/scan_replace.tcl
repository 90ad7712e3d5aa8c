set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_en [$block findBTerm scan_en]
set enable_net [$scan_en getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_en connect $enable_net
}

# Every DFFHQNx flop becomes the SDFHx of its size and threshold, whose QN
# output keeps the polarity of the functional path. The only other flops are
# those of the reset synchronizers, which have no scan twin and stay out of
# the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

foreach name $kept {
  if {![string match *rst_sync* $name]} {
    utl::error FLW 912 "flop $name has no scan twin and is not in a reset synchronizer"
  }
}
puts "scan: $swapped flops swapped for scan flops, [llength $kept] reset synchronizer flops kept"
