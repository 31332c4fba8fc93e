# clock tree
# The branches are balanced after the tree (lane_post_cts.tcl), and the tree uses
# large buffers, since the platform's default picks small ones for M5 wires.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/lane_clock.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lane_post_cts.tcl
export BANK_CLOCK_LEAD = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# branch delays after the tree (lane_post_cts.tcl)
export LANE_DELAY_CELL = BUFx2_ASAP7_75t_L
# the clock gates ahead of the tree (lane_clock.tcl)
export LANE_CLOCK_GATE = ICGx5_ASAP7_75t_L
# clock wire resistance and capacitance per um of the tree stage's estimate,
# from lane-clock-1's extracted clock nets (lane_clock.tcl)
export LANE_CLOCK_WIRE_RC = 0.0455 0.225
# register groups of the gate copies and the ungated heads (lane_clock.tcl)
export LANE_GATE_LIMIT = 64
export LANE_GATE_SPAN = 24
export LANE_HEAD_CELL = BUFx12f_ASAP7_75t_L
# root and spread buffers ahead of the gates, their clusters seeded on a grid
# of columns and rows (lane_clock.tcl)
export LANE_CLOCK_GRID = 4 2
export LANE_SPREAD_CELL = BUFx16f_ASAP7_75t_L
