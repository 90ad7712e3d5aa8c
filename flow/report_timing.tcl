set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*_RVT_${corner}_nldm_2\[12\]*.lib*] {
  read_liberty $lib
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_2\[12\]*.lib*]
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB)

# Behind the tree, clocks are propagated and port budgets count from the
# mean clock arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC_FILE)
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

set report $::env(REPORT)
set stream [open $report w]
puts $stream "corner $corner, mode $::env(SIGNOFF_MODE), parasitics [file tail $parasitics]"
close $stream
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

if {$::clock_tree_built} {
  set ::env(FLOW_DIR) $::env(PROJECT_DIR)/flow
  source $::env(FLOW_DIR)/clock_sinks.tcl
  set stream [open $report a]
  foreach clock [all_clocks] {
    set arrivals [lmap pin [unscheduled_sinks $clock] { clock_arrival [get_name $clock] $pin }]
    if {![llength $arrivals]} {
      continue
    }
    set sorted [lsort -real $arrivals]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean($clock) [mean $arrivals]
    puts $stream [format "clock %s: %d unscheduled sinks, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      [get_name $clock] [llength $arrivals] $low $high $mean($clock) [expr {$high - $low}]]
  }
  set clock [lindex [all_clocks] 0]
  dict for {group pins} [scheduled_sinks] {
    set offsets [lmap pin $pins { expr {[clock_arrival [get_name $clock] $pin] - $mean($clock)} }]
    if {![llength $offsets]} {
      puts $stream "group $group: no sinks"
      continue
    }
    set sorted [lsort -real $offsets]
    puts $stream [format "group %s: %d sinks, offset %+.1f to %+.1f ps, mean %+.1f ps, planned %+d ps at %s" \
      $group [llength $offsets] [lindex $sorted 0] [lindex $sorted end] [mean $offsets] \
      [planned_offset $group $corner] $corner]

    # hold on the paths that the group's offset shifts
    set slacks {launched {} captured {}}
    foreach pin [get_pins -of_objects [get_cells -of_objects $pins]] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack > 1e6} {
        continue
      }
      dict lappend slacks [expr {[get_property $pin direction] eq "output" ? "launched" : "captured"}] $slack
    }
    dict for {side values} $slacks {
      if {[llength $values]} {
        puts $stream [format "hold %s: paths %s, worst slack %.1f ps" $group $side [tcl::mathfunc::min {*}$values]]
      } else {
        puts $stream "hold $group: paths $side, none timed"
      }
    }
  }
  close $stream
}

report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {input_pin slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
