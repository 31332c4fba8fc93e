# the budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
