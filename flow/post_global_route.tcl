# power recovery on paths with slack, keeping the repair's setup margin
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
