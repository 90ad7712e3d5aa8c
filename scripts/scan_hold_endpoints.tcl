proc fail {message} {
  puts $message
  puts "SCAN HOLD ENDPOINTS FAIL"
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

if {[catch {read_db $::env(ODB)} message]} {
  fail "layout database $::env(ODB) not read: $message"
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
puts "database $::env(ODB), corner $corner"

# Endpoints with a finite slack, for hold and for setup. The slacks of all
# endpoints are kept as names so that the two runs can be compared pin by pin.
proc checked_endpoints {} {
  set checked {hold {} setup {}}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    foreach {check property} {hold slack_min setup slack_max} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set checked $check $name $slack
      }
    }
  }
  return $checked
}

proc scan_inputs {} {
  set names {}
  foreach pin [all_registers -data_pins] {
    if {[get_name $pin] eq "SI"} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

# func mode without the exception, then with it
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set before [checked_endpoints]
set scan_pins [scan_inputs]
read_sdc $::env(EXCEPTION_SDC)
set after [checked_endpoints]

proc worst {slacks names} {
  set values [lmap name $names { dict get $slacks $name }]
  return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "none"}]
}

set failures {}
foreach check {hold setup} {
  set count_before [dict size [dict get $before $check]]
  set count_after [dict size [dict get $after $check]]
  set scan_before [lmap name $scan_pins { expr {[dict exists $before $check $name] ? $name : [continue]} }]
  set scan_after [lmap name $scan_pins { expr {[dict exists $after $check $name] ? $name : [continue]} }]
  puts [format "%s-checked endpoints: %d without the exception, %d with it, difference %d" \
    $check $count_before $count_after [expr {$count_before - $count_after}]]
  puts [format "  SI pins %s-checked: %d of %d without, %d with, worst slack %s ps without, %s ps with" \
    $check [llength $scan_before] [llength $scan_pins] [llength $scan_after] \
    [worst [dict get $before $check] $scan_before] [worst [dict get $after $check] $scan_after]]

  set lost {}
  set gained {}
  dict for {name slack} [dict get $before $check] {
    if {![dict exists $after $check $name]} {
      lappend lost $name
    }
  }
  dict for {name slack} [dict get $after $check] {
    if {![dict exists $before $check $name]} {
      lappend gained $name
    }
  }
  set lost_other [lmap name $lost { expr {$name in $scan_pins ? [continue] : $name} }]
  puts "  lost: [llength $lost], of them not SI: [llength $lost_other], gained: [llength $gained]"
  foreach name [lrange $lost_other 0 19] {
    lappend failures "$name lost its $check check"
  }
  foreach name [lrange $gained 0 19] {
    lappend failures "$name gained a $check check"
  }
}

# SI pins fed from scan_in or across from reg_clk have no hold check even
# without the exception, so the count lost must equal the SI pins that had one.
set hold_lost [expr {[dict size [dict get $before hold]] - [dict size [dict get $after hold]]}]
set scan_hold_before [lmap name $scan_pins { expr {[dict exists $before hold $name] ? $name : [continue]} }]
if {$hold_lost != [llength $scan_hold_before]} {
  lappend failures "$hold_lost endpoints lost their hold check, against [llength $scan_hold_before] hold-checked SI pins"
}
set unchecked [lmap name $scan_pins { expr {[dict exists $before hold $name] ? [continue] : $name} }]
puts "SI pins without a hold check before the exception: [llength $unchecked]"
foreach name $unchecked {
  set starts [lsort -unique [lmap path [find_timing_paths -to $name -path_delay max -group_path_count 100 -endpoint_path_count 100] {
    get_full_name [get_property $path startpoint]
  }]]
  puts "  $name from [lrange $starts 0 3]"
}
foreach name $scan_pins {
  if {[dict exists $after hold $name]} {
    lappend failures "$name is still hold-checked"
  }
  if {![dict exists $after setup $name]} {
    lappend failures "$name is not setup-checked"
  }
}
if {![llength $scan_pins]} {
  lappend failures "no SI pin found"
}
if {[llength $failures]} {
  foreach line [lrange $failures 0 19] {
    puts "  $line"
  }
  fail "[llength $failures] failures"
}
puts "SCAN HOLD ENDPOINTS PASS"
