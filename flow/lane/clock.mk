# clock tree
# Levels are balanced across the clock gates' branches, and the tree uses
# large buffers, since the platform's default picks small ones for M5 wires.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/lane_clock.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lane_post_cts.tcl
export BANK_CLOCK_LEAD = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
	-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# the clock gates after the tree (lane_post_cts.tcl)
export LANE_CLOCK_GATE = ICGx8DC_ASAP7_75t_L
