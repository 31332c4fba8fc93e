# band tree balance
# The tree builder balances neither the gated branches against each other
# nor the band against the lanes. Every branch of the band tree (the
# ungated registers, and each clock gate with the registers behind it) is
# therefore padded with buffers at its entry until its registers' mean
# arrival meets a lane register's, and the bank macros are then hung on the
# ungated tree about 40 ps ahead of the registers.
source $::env(FLOW_SCRIPTS)/top_clock.tcl
estimate_parasitics -placement
# The padded band speeds up more from SS to FF than the lanes do, so against
# the lanes it comes earlier at FF than at SS. Routed and extracted, a target
# 4 ps late at SS left the band registers 2.5 ps early at SS and 14.2 ps
# early at FF (run top-route-7); 12 ps late centres both in the 10 ps budget.
set target [balance_band_tree 12.0]
hang_banks $target 40.0

# repair
# As in post_cts.tcl, but hold repair may add buffers up to 40% of the
# instances: the scan chains cross the band tree's branches, whose clock
# paths part at the head, and the 5% derates on that unshared path asked for
# about 7,000 hold buffers, past the default 20% (RSZ-0060).
# the budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
