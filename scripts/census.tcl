read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set census [expr {[info exists ::env(CENSUS)] ? $::env(CENSUS) : "cells"}]
if {$census ni {cells path repair}} {
  utl::error FLW 953 "unknown census '$census', expected cells, path or repair"
}

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# The pins that a hold buffer finally drives, through any chain of hold
# buffers behind it.
proc final_loads {inst} {
  set loads {}
  set chain 1
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    foreach iterm [$buffer getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getSigType] in {POWER GROUND}} {
          continue
        }
        set next [$load getInst]
        if {[is_hold_buffer $next]} {
          lappend queue $next
          incr chain
          continue
        }
        set master [[$next getMaster] getName]
        set pin [[$load getMTerm] getName]
        set kind [expr {[string match SDF* $master] && $pin eq "SI" ? "si" : "functional"}]
        lappend loads [list $kind "[$next getName]/$pin"]
      }
      foreach port [$net getBTerms] {
        set kind [expr {[string match scan_out* [$port getName]] ? "scan_out" : "port"}]
        lappend loads [list $kind [$port getName]]
      }
    }
  }
  return [list $chain $loads]
}

# one corner's libraries, of each threshold flavour that the design uses
proc read_corner {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict set flavours $flavour 1
    }
  }
  foreach flavour [dict keys $flavours] {
    set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2\[0-4\]*.lib*]
    if {[llength $libraries] != 5} {
      utl::error FLW 954 "found [llength $libraries] ${flavour}VT $corner libraries in $lib_dir, expected 5"
    }
    foreach library [lsort $libraries] {
      read_liberty $library
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

proc read_mode {mode} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  source $::env(PROJECT_DIR)/flow/layer_rc.tcl
}

# hold buffers that drive scan inputs alone, as name and SI pin
proc read_hops {path} {
  if {![file exists $path]} {
    utl::error FLW 955 "no census table $path"
  }
  set hops {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] kind name chain si scan_out functional port pin
    if {$kind eq "hold" && $si > 0 && $scan_out == 0 && $functional == 0 && $port == 0} {
      lappend hops [list $name $pin]
    }
  }
  close $stream
  if {![llength $hops]} {
    utl::error FLW 956 "$path lists no hold buffer on a scan hop"
  }
  return $hops
}

if {$census eq "cells"} {
  set output [open $::env(OUTPUT) w]
  puts $output "database\t$::env(ODB)"

  # cells, and whether each drives a clock net
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    puts $output [format "cell\t%s\t%s\t%s\t%.6f\t%d" [$inst getName] [$master getName] [$master getType] $area $clock]
  }

  # hold buffers by what they finally drive
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    lassign [final_loads $inst] chain loads
    set counts [dict create si 0 scan_out 0 functional 0 port 0]
    foreach load $loads {
      dict incr counts [lindex $load 0]
    }
    set first [expr {[llength $loads] ? [lindex $loads 0 1] : "-"}]
    puts $output [format "hold\t%s\t%d\t%d\t%d\t%d\t%d\t%s" [$inst getName] $chain \
      [dict get $counts si] [dict get $counts scan_out] [dict get $counts functional] [dict get $counts port] $first]
  }
  close $output
  exit
}

if {$census eq "path"} {
  read_corner FF
  read_mode func
  read_spef $::env(SPEF)

  # the scan hop with the least func-mode hold slack
  set pin ""
  set worst 1e30
  set chains [dict create]
  foreach hop [read_hops $::env(CENSUS_TABLE)] {
    dict incr chains [lindex $hop 1]
  }
  dict for {load count} $chains {
    set slack [get_property [get_pins $load] slack_min]
    if {$slack < $worst} {
      set worst $slack
      set pin $load
    }
  }
  if {$pin eq "" || $worst > 1e6} {
    utl::error FLW 957 "no scan hop hold buffer drives a timed SI pin"
  }
  set flop [file dirname $pin]
  set report $::env(OUTPUT)
  set stream [open $report w]
  puts $stream [format "func mode, FF, parasitics %s, %d scan hop SI pins, worst hold slack %.1f ps at %s (%d hold buffers)" \
    [file tail $::env(SPEF)] [dict size $chains] $worst $pin [dict get $chains $pin]]
  puts $stream "library cell [get_property [get_cells $flop] ref_name], scan_en case [sta::pin_sim_logic_value [get_pins $flop/SE]]"
  close $stream

  report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1 >> $report
  report_edges -from [get_pins $flop/CLK] -to [get_pins $pin] >> $report
  exit
}

# One mode on a copy of the database, with the scan hop hold buffers taken
# out. remove_buffers with no argument strips every buffer of the design, so
# an empty list must stop the script.
set corner $::env(CORNER)
set mode $::env(MODE)
read_corner $corner
read_mode $mode
set names {}
if {[info exists ::env(CENSUS_TABLE)] && $::env(CENSUS_TABLE) ne ""} {
  set names [lmap hop [read_hops $::env(CENSUS_TABLE)] { lindex $hop 0 }]
  set missing [llength [lsearch -all -exact [lmap name $names { $block findInst $name }] NULL]]
  if {$missing} {
    utl::error FLW 959 "$missing of [llength $names] scan hop hold buffers are missing"
  }
  if {![llength $names]} {
    utl::error FLW 958 "no scan hop hold buffer to remove"
  }
  remove_buffers [get_cells $names]
}
set left 0
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}

# Placement estimates stand in for extraction, because the removal leaves
# the old wires on nets that have changed.
estimate_parasitics -placement

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set si_pins [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "name == SI"]
set si_worst [tcl::mathfunc::min {*}[lmap pin $si_pins { get_property $pin slack_min }]]
set si_missing 0
foreach pin $si_pins {
  if {[get_property $pin slack_min] < 10} {
    incr si_missing
  }
}
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set output [open $::env(OUTPUT) w]
puts $output [format "repair\t%s\t%s\tmargin\t%g" $mode $corner $hold_margin]
puts $output [format "repair\t%s\t%s\tremoved\t%d\t%d" $mode $corner [llength $names] [expr {[llength $names] - $left}]]
puts $output [format "repair\t%s\t%s\tparasitics\testimated from the placement" $mode $corner]
puts $output [format "repair\t%s\t%s\tsi_before\t%.2f\t%d\t%d" $mode $corner $si_worst $si_missing [llength $si_pins]]
puts $output [format "repair\t%s\t%s\tworst_before\t%.2f" $mode $corner [worst_slack -min]]

repair_timing -hold -hold_margin $hold_margin -verbose

set added {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set hold_added 0
set on_hops 0
foreach inst $added {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr hold_added
  lassign [final_loads $inst] chain loads
  if {[llength $loads] && [llength [lsearch -all -exact -index 0 $loads si]] == [llength $loads]} {
    incr on_hops
  }
}
set si_after [tcl::mathfunc::min {*}[lmap pin $si_pins { get_property $pin slack_min }]]
puts $output [format "repair\t%s\t%s\tadded\t%d\t%d\t%d\t%d" $mode $corner [llength $added] $hold_added $on_hops $resized]
puts $output [format "repair\t%s\t%s\tsi_after\t%.2f" $mode $corner $si_after]
puts $output [format "repair\t%s\t%s\tworst_after\t%.2f" $mode $corner [worst_slack -min]]
close $output
if {[info exists ::env(OUTPUT_ODB)]} {
  write_db $::env(OUTPUT_ODB)
}
