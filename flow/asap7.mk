# shared by the lane and the top
# The Makefile at the project root passes DESIGN_JSON, WORK_HOME, NUM_CORES
# and DONT_USE_CELLS; the level's config.mk sets PROJECT and DESIGN_NAME.

export PLATFORM = asap7
export DESIGN_JSON ?= $(PROJECT)/designs/$(DESIGN_NAME).json

# design files from the design description, macro models left out
export VERILOG_FILES := $(addprefix $(PROJECT)/,$(shell /usr/bin/python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("macros/")))' $(DESIGN_JSON)))

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export BANK_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export BANK_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS += $(BANK_LEF)
export ADDITIONAL_LIBS += $(BANK_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# floorplan and placement
export PLACE_SITE = asap7sc7p5t
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_LAST_GASP = 1

# project hooks
export FLOW_SCRIPTS = $(PROJECT)/flow/scripts
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export PROJECT_SDC = $(SDC_FILE)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
