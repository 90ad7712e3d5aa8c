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

# Clock gates that synthesis put on register enables come with SE tied low.
# scan_en opens them, so that their registers shift.
set opened 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
foreach inst $clock_gates {
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $enable_pin disconnect
    $enable_pin connect $enable_net
    incr opened
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "scan: $opened clock gates opened by scan_en"
