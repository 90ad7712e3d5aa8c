# The stock step's timing repair takes no options of its own, so its helper
# is wrapped to pass the flow's hold repair options.
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$args {*}[expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
  }
}
