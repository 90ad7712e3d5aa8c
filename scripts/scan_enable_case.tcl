proc fail {message} {
  puts $message
  puts "SCAN ENABLE CASE FAIL"
  exit 1
}

# one corner's libraries
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT} {
  set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2\[0-4\]*.lib*]
  if {[llength $libraries] != 5} {
    fail "found [llength $libraries] $flavour $corner libraries in $lib_dir, expected 5"
  }
  foreach library [lsort $libraries] {
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# layout database
if {![file isfile $::env(ODB)] || [file size $::env(ODB)] == 0} {
  fail "no layout database at $::env(ODB)"
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "layout database $::env(ODB) not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "layout database $::env(ODB) holds no cells"
}
puts "database $::env(ODB), [llength [$block getInsts]] instances"

# func-mode constraints
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
  puts "constraints $sdc"
}

# Buffers and inverters are told apart by their Liberty function, so that
# hold buffers and the repair's inverter pairs count as the tree they sit in.
proc cell_kind {master} {
  global cell_kinds
  if {![info exists cell_kinds($master)]} {
    set cell_kinds($master) other
    set inputs {}
    set function ""
    foreach lib_pin [get_lib_pins -quiet */$master/*] {
      switch [get_property $lib_pin direction] {
        input {lappend inputs [get_name $lib_pin]}
        output {append function [get_property $lib_pin function]}
      }
    }
    if {[llength $inputs] == 1} {
      if {$function eq [lindex $inputs 0]} {
        set cell_kinds($master) buffer
      } elseif {$function eq "!$inputs"} {
        set cell_kinds($master) inverter
      }
    }
  }
  return $cell_kinds($master)
}

# Source of a net through buffers and inverters: {port NAME inverters},
# {cell DESCRIPTION inverters} where another cell drives it, or {none REASON {}}.
proc net_source {net} {
  global sources
  set key [$net getName]
  if {[info exists sources($key)]} {
    return $sources($key)
  }
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list cell $iterm]
    }
  }
  if {[llength $drivers] == 0} {
    set result [list none "net $key has no driver" {}]
  } elseif {[llength $drivers] > 1} {
    set result [list none "net $key has [llength $drivers] drivers" {}]
  } elseif {[lindex $drivers 0 0] eq "port"} {
    set result [list port [lindex $drivers 0 1] {}]
  } else {
    set iterm [lindex $drivers 0 1]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set kind [cell_kind $master]
    set input_net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set input_net [$input getNet]
      }
    }
    if {$kind eq "other"} {
      set result [list cell "[$inst getName] ($master)" {}]
    } elseif {$input_net eq "NULL"} {
      set result [list none "[$inst getName] ($master) has no input net" {}]
    } else {
      set result [net_source $input_net]
      if {$kind eq "inverter"} {
        lset result 2 [linsert [lindex $result 2] 0 [$inst getName]]
      }
    }
  }
  set sources($key) $result
  return $result
}

# scan flops and clock gates
set scan_flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match ICG* $master]} {
    lappend clock_gates $inst
  }
}
if {[llength $scan_flops] == 0} {
  fail "no scan flop (SDFH*) in the database"
}

set scan_port scan_en
set port_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $scan_port]]]
puts "case value of port $scan_port: $port_value"

# Every SE pin must be driven from scan_en through buffers and an even number
# of inverters, and the timer must hold it at 0.
set failures {}
set proved {}
set inverters {}
set depths {}
set at_zero 0
foreach inst $scan_flops {
  set iterm [$inst findITerm SE]
  set pin [get_pins -quiet [$inst getName]/SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $pin eq ""} {
    lappend failures "[$inst getName]: SE is not connected"
    continue
  }
  set name [get_full_name [get_property $pin instance]]
  lassign [net_source [$iterm getNet]] kind source path_inverters
  set structure_ok 0
  if {$kind eq "port" && $source eq $scan_port} {
    if {[llength $path_inverters] % 2} {
      lappend failures "$name: SE is scan_en inverted by [join $path_inverters {, }]"
    } else {
      set structure_ok 1
    }
    foreach inverter $path_inverters {
      dict set inverters $inverter 1
    }
    dict incr depths [llength $path_inverters]
  } elseif {$kind eq "none"} {
    lappend failures "$name: SE source not found ($source)"
  } else {
    lappend failures "$name: SE is driven from $kind $source, not from port $scan_port"
  }

  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "0"} {
    incr at_zero
  } else {
    lappend failures "$name: SE case value is $value"
  }
  if {$structure_ok && $value eq "0"} {
    dict set proved $name 1
  }
}

# Clock gates take scan_mode on SE, so only their value is checked.
set gate_failures {}
set gates_at_zero 0
set gate_sources {}
foreach inst $clock_gates {
  set iterm [$inst findITerm SE]
  set pin [get_pins -quiet [$inst getName]/SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $pin eq ""} {
    lappend gate_failures "[$inst getName]: SE is not connected"
    continue
  }
  set name [get_full_name [get_property $pin instance]]
  lassign [net_source [$iterm getNet]] kind source path_inverters
  dict incr gate_sources "$kind $source, [llength $path_inverters] inverters"
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "0"} {
    incr gates_at_zero
  } else {
    lappend gate_failures "$name: SE case value is $value"
  }
}

# The hold exception covers every SI data pin of a register, as
# kufstein_gbx_scan.sdc selects them. Each must sit on a proved cell.
set covered 0
set uncovered {}
foreach pin [all_registers -data_pins] {
  if {[get_name $pin] ne "SI"} {
    continue
  }
  incr covered
  set cell [get_full_name [get_property $pin instance]]
  if {![dict exists $proved $cell]} {
    lappend uncovered "[get_full_name $pin]: SE of $cell is not proved 0"
  }
}

puts "scan flops: [llength $scan_flops]"
puts "SE pins at 0: $at_zero"
puts "SE pins from $scan_port through buffers, proved 0: [dict size $proved]"
puts "inverters on SE paths: [dict size $inverters] [lsort [dict keys $inverters]]"
foreach depth [lsort -integer [dict keys $depths]] {
  puts "  SE pins behind $depth inverters: [dict get $depths $depth]"
}
puts "SI pins under the hold exception: $covered, on cells not proved: [llength $uncovered]"
puts "clock gates: [llength $clock_gates], SE at 0: $gates_at_zero"
dict for {source count} $gate_sources {
  puts "  clock gate SE from $source: $count"
}
set all_failures [concat $failures $gate_failures $uncovered]
if {[llength $all_failures]} {
  puts "failures: [llength $failures] scan flops, [llength $gate_failures] clock gates, [llength $uncovered] SI pins"
  foreach line [lrange $all_failures 0 19] {
    puts "  $line"
  }
  fail "[llength $all_failures] failures"
}
puts "SCAN ENABLE CASE PASS"
