# margins for the repair at global routing
set ::env(SETUP_SLACK_MARGIN) $::env(LANE_GRT_SETUP_MARGIN)
set ::env(SLEW_MARGIN) $::env(LANE_GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(LANE_GRT_CAP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(LANE_GRT_HOLD_MARGIN)

# clock nets on the default rule
# The router's incremental maze stopped with a heap underflow (GRT-0183)
# while hold repair rerouted around the tree's double-spaced root nets, so
# the tree keeps the default width and spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "clock nets taken off their non-default rule: $ndr_nets"
