foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

set ::env(FLOW_DIR) $::env(PROJECT_DIR)/flow
source $::env(FLOW_DIR)/clock_sinks.tcl

# reference: mean arrival of the unscheduled core_clk registers
set clock core_clk
set reference_pins [unscheduled_sinks $clock]
set reference [mean [lmap pin $reference_pins { clock_arrival $clock $pin }]]

set output [open $::env(OUTPUT) w]
puts $output "corner\t$::env(CORNER)"
puts $output "database\t$::env(ODB)"
puts $output "parasitics\t$::env(SPEF)"
puts $output [format "reference\t%s\t%d\t%.2f" $clock [llength $reference_pins] $reference]

# one row per group of the schedule, in its order
set groups [scheduled_sinks]
foreach entry $::skew_schedule {
  set group [dict get $entry group]
  set planned [dict get $entry planned]
  set arrivals [lmap pin [dict get $groups $group] { expr {[clock_arrival $clock $pin] - $reference} }]
  if {![llength $arrivals]} {
    utl::error FLW 991 "no sink of the $group matches [dict get $entry sinks]"
  }
  set sorted [lsort -real $arrivals]
  puts $output [format "group\t%s\t%d\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s" $group [llength $arrivals] \
    [dict get $planned SS] [dict get $planned FF] [lindex $sorted 0] [lindex $sorted end] [mean $arrivals] \
    [join [dict get $entry sinks] " "] [regsub -all {\s+} [dict get $entry reason] " "]]
}
close $output
