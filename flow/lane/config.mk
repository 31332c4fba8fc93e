PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = vpu_lane
include $(PROJECT)/flow/asap7.mk

export SDC_FILE = $(PROJECT)/flow/sdc/vpu_lane.sdc

# outline
# The die is 3:2, and the core 1.08 um inside it holds the four banks and
# the cell area of the routed lane (scan flops, tree, repair and hold
# buffers, taps) at 56%. LANE_CELL_AREA is measured on the routed lane and
# frozen with the RTL.
export LANE_CELL_AREA = 4000
export LANE_UTILIZATION = 0.56
BANK_AREA := $(shell awk '$$1 == "SIZE" { print 4 * $$2 * $$4; exit }' $(BANK_LEF))
LANE_HEIGHT := $(shell awk 'BEGIN { core = ($(LANE_CELL_AREA) + $(BANK_AREA)) / $(LANE_UTILIZATION); \
	height = (5.4 + sqrt(29.16 - 6 * (4.6656 - core))) / 3; printf "%.2f", int(height / 0.27 + 0.5) * 0.27 }')
LANE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", 1.5 * $(LANE_HEIGHT) }')
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA := 1.08 1.08 $(shell awk 'BEGIN { print $(LANE_WIDTH) - 1.08, $(LANE_HEIGHT) - 1.08 }')

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.62


# later stages, each in its own file so that a change reruns only its stage
include $(PROJECT)/flow/lane/clock.mk
include $(PROJECT)/flow/lane/route.mk
