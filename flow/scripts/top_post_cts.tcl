# band tree balance
# The tree builder balances neither the gated branches against each other
# nor the band against the lanes. Every branch of the band tree (the
# ungated registers, and each clock gate with the registers behind it) is
# therefore padded with buffers at its entry until its registers' mean
# arrival meets a lane register's, and the bank macros are then hung on the
# ungated tree about 40 ps ahead of the registers.
source $::env(FLOW_SCRIPTS)/top_clock.tcl
estimate_parasitics -placement
# The band is padded to the lanes' mean register arrival at SS plus
# BAND_LEAF_OFFSET, both read in this session without the derates, as the
# lane's register latency is written (write_views.tcl); the SDC is read
# again below. The pads are cell delay, which shrinks more from SS to FF than
# the lanes' latency, whose long routed hops are wire delay, so the band comes
# earlier against the lanes at FF than at SS. Both corners' offsets are
# logged after the balance.
unset_timing_derate
set target [balance_band_tree $::env(BAND_LEAF_OFFSET)]
lassign [leaf_offsets] slow fast ratio
utl::info FLW 943 [format "clock: band registers %+.1f ps from the lanes' at SS and %+.1f ps at FF, pads at FF %.2f of their SS delay" \
  $slow $fast $ratio]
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
