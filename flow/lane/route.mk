# routing
# The tree was built and repaired against M5 wires, so clock nets route on
# M4 and M5 only.
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# repair at global routing
# The detailed router takes nets past the bank block on longer wires than
# the global route, which cost up to 140 ps of setup and 700 ps of slew on
# wires that the global route had passed. Repair there keeps margins: setup
# in ps, slew and capacitance in percent of their limits.
# The stage's own repair is replaced by lane_route_repair.tcl.
export LANE_GRT_SETUP_MARGIN = 60
export LANE_GRT_SLEW_MARGIN = 25
export LANE_GRT_CAP_MARGIN = 25
# Hold margin at global routing, in ps. The detailed routes took up to 28 ps
# of hold from the global route's estimate (106 endpoints under 0 at FF after
# 10 ps, run lane-route-3), but 30 ps put 3,510 endpoints under the margin
# and hold repair added 7.9% of the lane's area, which the 56% utilization
# can't take (first attempt of run lane-route-4). The routed misses are left
# to the repair on the routed lane.
export LANE_GRT_HOLD_MARGIN = 10
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/lane_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/lane_route_repair.tcl
