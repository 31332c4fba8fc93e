PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = vpu_top
include $(PROJECT)/flow/asap7.mk

export SDC_FILE = $(PROJECT)/flow/sdc/vpu_top.sdc

# the hardened lane: its RTL gives synthesis the ports, its views the rest
export SYNTH_BLACKBOXES = vpu_lane
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/lane_blackbox.tcl
export LANE_VIEWS ?= $(PROJECT)/build/lane/views
export ADDITIONAL_LEFS += $(LANE_VIEWS)/vpu_lane.lef
export SLOW_LIB_FILES += $(LANE_VIEWS)/vpu_lane_slow.lib
export FAST_LIB_FILES += $(LANE_VIEWS)/vpu_lane_fast.lib
export TYPICAL_LIB_FILES += $(LANE_VIEWS)/vpu_lane_typical.lib
export LANE_GDS ?= $(PROJECT)/build/lane/results/asap7/vpu_lane/base/6_final.gds

# outline: four lanes, 10 um channels between the lanes of a pair and a 52 um band
# With a 40 um band, sign-off gave a utilization of 90.2%, and the router,
# the deck and the drop analysis all failed at the band's east end (run
# top-route-2). 52 um gives the band about 2,950 um2 more.
export LANE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(LANE_VIEWS)/vpu_lane.lef 2>/dev/null)
export CHANNEL = 10.0
export BAND = 52.0
export MARGIN = 1.08
export DIE_AREA := $(shell echo $(LANE_SIZE) | awk '{ print 0, 0, 2 * $$1 + $(CHANNEL) + 2 * $(MARGIN), 2 * $$2 + $(BAND) + 2 * $(MARGIN) }')
export CORE_AREA := $(shell echo $(LANE_SIZE) | awk '{ print $(MARGIN), $(MARGIN), 2 * $$1 + $(CHANNEL) + $(MARGIN), 2 * $$2 + $(BAND) + $(MARGIN) }')

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export PRE_TAPCELL_TCL = $(FLOW_SCRIPTS)/top_channels.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_reserve.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.45

# clock tree: the scan order by clock net and the scripted H-tree to the
# lanes, then the band's tree and its balance to the lanes
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
# The band's pads and its mean register arrival less the lanes' at SS at the
# tree stage, in ps (top_post_cts.tcl). The lanes' register latency at FF is
# 0.65 of that at SS, and pads of BUFx2_ASAP7_75t_L took 0.53: on lane-clock-1's
# views the band then stood 22 ps further ahead of the lanes at FF than at
# SS, which no pad count fits into the specification's 10 ps at both corners.
# Large SLVT buffers driving only the next pad take 0.64 at FF: balanced 4 ps
# early with BUFx24_ASAP7_75t_SL, the same stage read -2.3 ps at SS and -15.3 ps at FF,
# and with BUFx16f_ASAP7_75t_SL -3.8 and -16.8 ps, with branch means over
# 43 ps against 19. Routed, a band balanced with BUFx24_ASAP7_75t_SL 6 ps early
# at SS (-4.4 ps at SS and -16.8 ps at FF at the tree stage) read +1.6 ps at
# SS and -9.2 ps at FF (run top-band-1): routing raised the offset by 6.0 ps
# at SS and 7.6 ps at FF. With the repair rounds, a band aimed 1.5 ps early
# read +8.5 ps at SS and -2.8 ps at FF (run clean-2). Aimed 5.0 ps early, the
# band read +9.6 ps at SS and -3.9 ps at FF (run clean-3), and aimed 8.5 ps
# early it stood 3.3 ps earlier at both corners on the routed database (trial
# top-band-2), so with the LVT tree the corners kept about 13.5 ps apart.
# With the band's tree in SLVT (top_htree.tcl), a band aimed 7.8 ps early read
# -6.8 ps at SS and -8.3 ps at FF at the tree stage (trial band-slvt-1).
# Routing and repair raised clean-3's offsets by 10.6 ps (SS) and 9.7 ps (FF),
# so 9.5 ps early should put both within about 2 ps of the lanes' mean.
export BAND_PAD_CELL = BUFx24_ASAP7_75t_SL
export BAND_LEAF_OFFSET = -9.5

# routing: clock layers, and the final report's resistance of the mesh
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final.tcl
export ADDITIONAL_GDS += $(LANE_GDS)

# repair at global routing
# The stage's own repair moved clock nets that the overflow rounds had
# already detoured, and its hold buffers then failed legalisation (DPL-0036,
# 764 cells at the band's east end, run top-route-1). The lane's repair
# script holds every cell that repair leaves alone, so only the new and
# resized cells' nets are routed again. Setup in ps, slew and capacitance in
# percent of their limits, hold in ps.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/lane_route_repair.tcl
export TOP_GRT_SETUP_MARGIN = 30
export TOP_GRT_SLEW_MARGIN = 20
export TOP_GRT_CAP_MARGIN = 20
export TOP_GRT_HOLD_MARGIN = 10
# The router's last hundred violations took 8 to 15 minutes a pass on one
# thread in the congested band of run top-route-2, so it stops after 20
# passes and sign-off lists what is left.
export DETAILED_ROUTE_END_ITERATION = 20
