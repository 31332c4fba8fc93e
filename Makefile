FLOW_HOME ?= /opt/orfs/flow
# every stage runs at one pinned thread count, since the tools repeat a run
# exactly only at the same count
override NUM_CORES := 7
export TMPDIR = /tmp

LANE_JSON ?= designs/vpu_lane.json
LANE_WORK ?= build/lane
TOP_JSON ?= designs/vpu_top.json
TOP_WORK ?= build/top

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin; ICG and SDFH stay usable.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

rtl_of = $(shell /usr/bin/python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# orfs LEVEL JSON WORK: the stock flow with this project's configuration
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk DESIGN_JSON=$(abspath $(2)) \
	WORK_HOME=$(abspath $(3)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

orfs_lane = $(call orfs,lane,$(LANE_JSON),$(LANE_WORK))

# eco_round LEVEL WORK DESIGN SCRIPT STEM: one repair round on the routed
# database with the level's eco.mk settings, run again where the router
# stops on a pin (eco_attempts.sh)
eco_round = flow/scripts/eco_attempts.sh $(abspath $(2))/eco_stops_$(4).txt \
	$(abspath $(2))/logs/asap7/$(3)/base/$(5).log \
	$(orfs_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(4).tcl \
	RUN_LOG_NAME_STEM=$(5) ECO_ROUTE_STOPS=$(abspath $(2))/eco_stops_$(4).txt \
	$(shell sed -n 's/^export \([A-Z_]*\) = \(.*\)/\1=\x27\2\x27/p' flow/$(1)/eco.mk)

# cell_count WORK DESIGN: the synthesised cell count, macros and ties included
cell_count = awk '$$NF == "cells" { print "$(2) cells after synthesis:", $$1; exit }' \
	$(1)/reports/asap7/$(2)/base/synth_stat.txt | tee $(1)/synth_cells.txt

# A stage runs again when the content of its inputs changes. Its key hashes
# those files and the key of the stage before; the key file is rewritten only
# when the hash differs, so make's date check then follows content.
define key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ echo '$(DONT_USE) $(3)'; cat $(2) /dev/null $@.files; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef


.PHONY: FORCE
FORCE:

# lane
LANE_CONFIG = flow/lane/config.mk flow/asap7.mk

$(LANE_WORK)/synth.key: FORCE
	$(call key,$(LANE_JSON) $(call rtl_of,$(LANE_JSON)) flow/sdc/vpu_lane.sdc $(LANE_CONFIG),)
$(LANE_WORK)/floorplan.key: $(LANE_WORK)/synth.key FORCE
	$(call key,flow/scripts/scan_swap.tcl flow/scripts/lane_macros.tcl flow/scripts/lane_pdn.tcl $(LANE_CONFIG),$<)
$(LANE_WORK)/place.key: $(LANE_WORK)/floorplan.key FORCE
	$(call key,flow/scripts/scan_stitch.tcl flow/scripts/supplies.tcl flow/scripts/lane_pins.tcl flow/scripts/place_repair.tcl $(LANE_CONFIG),$<)
$(LANE_WORK)/cts.key: $(LANE_WORK)/place.key FORCE
	$(call key,flow/lane/clock.mk flow/scripts/scan_order.tcl flow/scripts/lane_clock.tcl flow/scripts/clock_branches.tcl flow/scripts/lane_post_cts.tcl flow/scripts/post_cts.tcl $(LANE_CONFIG),$<)

$(LANE_WORK)/synth.done: $(LANE_WORK)/synth.key
	$(orfs_lane) do-yosys-canonicalize do-yosys do-1_synth
	$(call cell_count,$(LANE_WORK),vpu_lane)
	touch $@
$(LANE_WORK)/floorplan.done: $(LANE_WORK)/floorplan.key $(LANE_WORK)/synth.done
	$(orfs_lane) do-floorplan
	touch $@
$(LANE_WORK)/globalplace.done: $(LANE_WORK)/place.key $(LANE_WORK)/floorplan.done
	$(orfs_lane) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@
$(LANE_WORK)/place.done: $(LANE_WORK)/globalplace.done
	$(orfs_lane) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(orfs_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
		RUN_LOG_NAME_STEM=3_place_summary STAGE=3_place
	touch $@
$(LANE_WORK)/cts.done: $(LANE_WORK)/cts.key $(LANE_WORK)/place.done
	$(orfs_lane) do-cts
	touch $@

$(LANE_WORK)/grt.key: $(LANE_WORK)/cts.key FORCE
	$(call key,flow/lane/route.mk flow/scripts/lane_global_route.tcl flow/scripts/lane_route_repair.tcl $(LANE_CONFIG),$<)
$(LANE_WORK)/final.key: $(LANE_WORK)/eco.key FORCE
	$(call key,$(LANE_CONFIG),$<)

$(LANE_WORK)/grt.done: $(LANE_WORK)/grt.key $(LANE_WORK)/cts.done
	$(orfs_lane) do-5_1_grt
	touch $@
$(LANE_WORK)/route.done: $(LANE_WORK)/grt.done
	$(orfs_lane) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@
$(LANE_WORK)/eco.key: $(LANE_WORK)/grt.key FORCE
	$(call key,flow/lane/eco.mk flow/scripts/eco_attempts.sh flow/scripts/eco_extract.tcl flow/scripts/clock_branches.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_finish.tcl flow/scripts/eco_steps.tcl $(LANE_CONFIG),$<)
$(LANE_WORK)/eco.done: $(LANE_WORK)/eco.key $(LANE_WORK)/route.done
	rm -f $(LANE_WORK)/eco_stops_*.txt
	$(orfs_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(call eco_round,lane,$(LANE_WORK),vpu_lane,eco_clock,5_4_eco_clock)
	$(call eco_round,lane,$(LANE_WORK),vpu_lane,eco_repair,5_4_eco)
	$(call eco_round,lane,$(LANE_WORK),vpu_lane,eco_finish,5_4_eco_finish)
	touch $@
$(LANE_WORK)/final.done: $(LANE_WORK)/final.key $(LANE_WORK)/eco.done
	$(orfs_lane) do-finish do-gds
	touch $@

.PHONY: synth-lane floorplan-lane globalplace-lane place-lane cts-lane grt-lane route-lane eco-lane final-lane
synth-lane: $(LANE_WORK)/synth.done
floorplan-lane: $(LANE_WORK)/floorplan.done
globalplace-lane: $(LANE_WORK)/globalplace.done
place-lane: $(LANE_WORK)/place.done
cts-lane: $(LANE_WORK)/cts.done
grt-lane: $(LANE_WORK)/grt.done
route-lane: $(LANE_WORK)/route.done
eco-lane: $(LANE_WORK)/eco.done
final-lane: $(LANE_WORK)/final.done

# lane views for the top, from the routed lane; LANE_VIEW_SOURCE=4_cts gives
# early views from the clock tree stage, and a view without the tree models
# the clock pin as an unbuffered net
LANE_VIEW_SOURCE ?= 6_final
LANE_VIEW_STAGE = $(word $(firstword $(subst _, ,$(LANE_VIEW_SOURCE))),x x place cts x final)
LANE_VIEWS = $(LANE_WORK)/views

# The tap's slew at the lane clock pin, at which the lane's views and clock
# latency are timed: the routed taps of run top-clock-2 read 32.9 to 35.4 ps
# at SS and 22.0 to 25.2 ps at FF; TT lies between.
LANE_CLOCK_TRANSITION = slow 34 typical 29 fast 24

$(LANE_WORK)/views.key: $(LANE_WORK)/$(LANE_VIEW_STAGE).key FORCE
	$(call key,flow/scripts/write_views.tcl $(LANE_CONFIG),$<,$(LANE_VIEW_SOURCE) $(LANE_CLOCK_TRANSITION))
$(LANE_WORK)/views.done: $(LANE_WORK)/views.key $(LANE_WORK)/$(LANE_VIEW_STAGE).done
	for corner in slow typical fast; do \
		$(orfs_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_SOURCE=$(LANE_VIEW_SOURCE) \
			VIEWS_DIR=$(abspath $(LANE_VIEWS)) CLOCK_PIN_TRANSITION='$(LANE_CLOCK_TRANSITION)' || exit 1; \
	done
	touch $@

.PHONY: views-lane
views-lane: $(LANE_WORK)/views.done

# top
TOP_CONFIG = flow/top/config.mk flow/asap7.mk
LANE_GDS = $(LANE_WORK)/results/asap7/vpu_lane/base/6_final.gds
orfs_top = $(call orfs,top,$(TOP_JSON),$(TOP_WORK)) LANE_VIEWS=$(abspath $(LANE_VIEWS)) LANE_GDS=$(abspath $(LANE_GDS))

$(TOP_WORK)/synth.key: FORCE
	$(call key,$(TOP_JSON) $(call rtl_of,$(TOP_JSON)) flow/sdc/vpu_top.sdc flow/scripts/lane_blackbox.tcl $(TOP_CONFIG),)
# views copied elsewhere (LANE_VIEWS on the command line) are taken as they are
top_lane_views_done = $(if $(filter $(LANE_WORK)/views,$(LANE_VIEWS)),$(LANE_WORK)/views.done)
$(TOP_WORK)/floorplan.key: $(TOP_WORK)/synth.key $(top_lane_views_done) FORCE
	$(call key,$(wildcard $(LANE_VIEWS)/*) flow/scripts/scan_swap.tcl flow/scripts/top_macros.tcl flow/scripts/top_channels.tcl flow/scripts/top_pdn.tcl flow/scripts/top_reserve.tcl $(TOP_CONFIG),$<)
$(TOP_WORK)/place.key: $(TOP_WORK)/floorplan.key FORCE
	$(call key,flow/scripts/scan_stitch.tcl flow/scripts/supplies.tcl flow/scripts/top_pins.tcl flow/scripts/place_repair.tcl $(TOP_CONFIG),$<)
$(TOP_WORK)/cts.key: $(TOP_WORK)/place.key FORCE
	$(call key,flow/scripts/top_pre_cts.tcl flow/scripts/scan_order.tcl flow/scripts/top_htree.tcl flow/scripts/top_clock.tcl flow/scripts/top_post_cts.tcl $(TOP_CONFIG),$<)
$(TOP_WORK)/route.key: $(TOP_WORK)/cts.key FORCE
	$(call key,flow/scripts/top_route.tcl flow/scripts/lane_route_repair.tcl $(TOP_CONFIG),$<)
$(TOP_WORK)/eco.key: $(TOP_WORK)/route.key FORCE
	$(call key,flow/top/eco.mk flow/scripts/eco_attempts.sh flow/scripts/eco_extract.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_finish.tcl flow/scripts/eco_steps.tcl $(TOP_CONFIG),$<)
$(TOP_WORK)/last.key: $(TOP_WORK)/eco.key FORCE
	$(call key,flow/scripts/eco_last.tcl flow/scripts/eco_setup.tcl flow/scripts/eco_steps.tcl flow/top/eco.mk $(TOP_CONFIG),$<)
$(TOP_WORK)/clock.key: $(TOP_WORK)/last.key FORCE
	$(call key,flow/scripts/clock_slew_extract.tcl flow/scripts/top_clock_slew.tcl flow/scripts/top_clock_hold.tcl flow/scripts/eco_steps.tcl flow/scripts/clock_branches.tcl $(TOP_CONFIG),$<)
$(TOP_WORK)/final.key: $(TOP_WORK)/clock.key FORCE
	$(call key,flow/scripts/top_final.tcl $(wildcard $(LANE_GDS)) $(TOP_CONFIG),$<)

# synthesis needs only the lane's ports, so the top's cell count comes early
$(TOP_WORK)/synth.done: $(TOP_WORK)/synth.key
	$(orfs_top) do-yosys-canonicalize do-yosys
	$(call cell_count,$(TOP_WORK),vpu_top)
	touch $@
$(TOP_WORK)/floorplan.done: $(TOP_WORK)/floorplan.key $(TOP_WORK)/synth.done
	$(orfs_top) do-1_synth do-floorplan
	touch $@
$(TOP_WORK)/globalplace.done: $(TOP_WORK)/place.key $(TOP_WORK)/floorplan.done
	$(orfs_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@
$(TOP_WORK)/place.done: $(TOP_WORK)/globalplace.done
	$(orfs_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
		RUN_LOG_NAME_STEM=3_place_summary STAGE=3_place
	touch $@

# the H-tree, the band's tree and post-tree repair (4_cts.odb)
$(TOP_WORK)/cts.done: $(TOP_WORK)/cts.key $(TOP_WORK)/place.done
	$(orfs_top) do-cts
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
		RUN_LOG_NAME_STEM=4_cts_summary STAGE=4_cts
	touch $@
# global route with repair, detailed route and fill cells (5_1_grt.odb,
# 5_2_route.odb, 5_route.odb)
$(TOP_WORK)/route.done: $(TOP_WORK)/route.key $(TOP_WORK)/cts.done
	$(orfs_top) do-route
	touch $@
# repair on the routed top with extracted parasitics, in two rounds (5_route.odb again)
$(TOP_WORK)/eco.done: $(TOP_WORK)/eco.key $(TOP_WORK)/route.done
	rm -f $(TOP_WORK)/eco_stops_*.txt
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(call eco_round,top,$(TOP_WORK),vpu_top,eco_repair,5_4_eco)
	$(call eco_round,top,$(TOP_WORK),vpu_top,eco_finish,5_4_eco_finish)
	cp $(TOP_WORK)/results/asap7/vpu_top/base/5_route.odb $(TOP_WORK)/results/asap7/vpu_top/base/5_4_eco_finish.odb
	touch $@
# last slew repair and its setup repair on the routed top (5_route.odb again)
$(TOP_WORK)/last.done: $(TOP_WORK)/last.key $(TOP_WORK)/eco.done
	$(call eco_round,top,$(TOP_WORK),vpu_top,eco_last,5_5_eco_last)
	$(call eco_round,top,$(TOP_WORK),vpu_top,eco_setup,5_5_eco_setup)
	cp $(TOP_WORK)/results/asap7/vpu_top/base/5_route.odb $(TOP_WORK)/results/asap7/vpu_top/base/5_5_last.odb
	touch $@
# clock pin slew repair on the last rounds' database (5_5_last.odb to
# 5_route.odb), and hold repair on its extracted wires
$(TOP_WORK)/clock.done: $(TOP_WORK)/clock.key $(TOP_WORK)/last.done
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_slew_extract.tcl RUN_LOG_NAME_STEM=5_6_clock_extract
	$(call eco_round,top,$(TOP_WORK),vpu_top,top_clock_slew,5_6_clock)
	$(call eco_round,top,$(TOP_WORK),vpu_top,top_clock_hold,5_6_clock_hold)
	touch $@
# metal fill, the final report on extracted parasitics and the GDS with the
# lanes' own (6_1_fill.odb, 6_final.odb, 6_final.gds)
$(TOP_WORK)/final.done: $(TOP_WORK)/final.key $(TOP_WORK)/clock.done
	$(orfs_top) do-finish
	$(orfs_top) do-gds
	touch $@

.PHONY: synth-top floorplan-top globalplace-top place-top cts-top route-top eco-top last-top clock-top final-top
synth-top: $(TOP_WORK)/synth.done
floorplan-top: $(TOP_WORK)/floorplan.done
globalplace-top: $(TOP_WORK)/globalplace.done
place-top: $(TOP_WORK)/place.done
cts-top: $(TOP_WORK)/cts.done
route-top: $(TOP_WORK)/route.done
eco-top: $(TOP_WORK)/eco.done
last-top: $(TOP_WORK)/last.done
clock-top: $(TOP_WORK)/clock.done
final-top: $(TOP_WORK)/final.done

# floorplan and scan targets; CHECK_STAGE 3_place holds the legalised
# database instead of the globally placed one
CHECK_STAGE ?= 3_3_place_gp
check_done = $(if $(filter 3_place,$(CHECK_STAGE)),place,globalplace).done
LANE_SCAN_REPORT = $(abspath $(LANE_WORK)/reports/asap7/vpu_lane/base/scan_chains.rpt)
TOP_SCAN_REPORT = $(abspath $(TOP_WORK)/reports/asap7/vpu_top/base/scan_chains.rpt)
check_floorplan = $(1) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	LEVEL=$(2) ODB=$(abspath $(3)) SCAN_REPORT=$(if $(filter lane,$(2)),$(LANE_SCAN_REPORT),$(TOP_SCAN_REPORT)) \
	LANE_SCAN_REPORT=$(LANE_SCAN_REPORT)

.PHONY: check-floorplan-lane check-floorplan-top
check-floorplan-lane: $(LANE_WORK)/$(check_done)
	$(call check_floorplan,$(orfs_lane),lane,$(LANE_WORK)/results/asap7/vpu_lane/base/$(CHECK_STAGE).odb)
check-floorplan-top: $(TOP_WORK)/$(check_done)
	$(call check_floorplan,$(orfs_top),top,$(TOP_WORK)/results/asap7/vpu_top/base/$(CHECK_STAGE).odb)

# the check must fail on a damaged lane
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(LANE_WORK)/globalplace.done
	$(orfs_lane) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_damage.tcl \
		RUN_LOG_NAME_STEM=floorplan_damage ODB=$(abspath $(LANE_WORK)/results/asap7/vpu_lane/base/3_3_place_gp.odb) \
		DAMAGED_ODB=$(abspath $(LANE_WORK)/results/asap7/vpu_lane/base/3_3_place_gp_damaged.odb)
	awk '/^chain / && !done { $$5 = $$5 + 1; done = 1 } { print }' $(LANE_SCAN_REPORT) > $(LANE_WORK)/scan_chains_damaged.rpt
	! $(call check_floorplan,$(orfs_lane),lane,$(LANE_WORK)/results/asap7/vpu_lane/base/3_3_place_gp_damaged.odb) \
		SCAN_REPORT=$(abspath $(LANE_WORK)/scan_chains_damaged.rpt) > $(LANE_WORK)/damaged_check.log 2>&1
	grep -q "FAIL: .* are a MY, R0 pair" $(LANE_WORK)/damaged_check.log
	grep -q "FAIL: pin clk lies on the south edge" $(LANE_WORK)/damaged_check.log
	grep -q "FAIL: every flop but a synchroniser's first stage is a scan flop" $(LANE_WORK)/damaged_check.log
	grep -q "FAIL: chain at scan_in.*flops reported" $(LANE_WORK)/damaged_check.log
	@echo "floorplan check fails on the damaged lane, as it must"

# the SDC against the placed database: no unmatched object, no unconstrained endpoint
check_constraints = $(1) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints \
	ODB=$(abspath $(2))

.PHONY: check-constraints-lane check-constraints-top
check-constraints-lane: $(LANE_WORK)/globalplace.done
	$(call check_constraints,$(orfs_lane),$(LANE_WORK)/results/asap7/vpu_lane/base/3_3_place_gp.odb)
check-constraints-top: $(TOP_WORK)/globalplace.done
	$(call check_constraints,$(orfs_top),$(TOP_WORK)/results/asap7/vpu_top/base/3_3_place_gp.odb)

# the check must fail on a constraint that finds nothing
.PHONY: check-constraints-selftest
check-constraints-selftest: $(LANE_WORK)/globalplace.done
	! $(call check_constraints,$(orfs_lane) PROJECT_SDC=$(CURDIR)/tests/cases/sdc_broken.sdc \
		BROKEN_FROM=$(CURDIR)/flow/sdc/vpu_lane.sdc,$(LANE_WORK)/results/asap7/vpu_lane/base/3_3_place_gp.odb) \
		> $(LANE_WORK)/broken_check.log 2>&1
	grep -q "FAIL: .*port 'no_such_port' not found" $(LANE_WORK)/broken_check.log
	@echo "constraint check fails on the broken SDC, as it must"

# sign-off's early run: on the placed lane, and on the top's netlist
.PHONY: early-lane early-top
early-lane: $(LANE_WORK)/globalplace.done
	signoff run signoff/vpu_lane.toml --early $(LANE_WORK)/results/asap7/vpu_lane/base/3_3_place_gp.odb
early-top: $(TOP_WORK)/synth.done
	signoff run signoff/vpu_top.toml --early $(TOP_WORK)/results/asap7/vpu_top/base/1_2_yosys.v

# the flow's part of CI: the lane to global placement with its checks, and
# the top's netlist
.PHONY: ci-flow
ci-flow:
	$(MAKE) check-constraints-lane check-floorplan-lane early-lane
	$(MAKE) check-constraints-selftest check-floorplan-selftest
	$(MAKE) early-top

# the test command of CI and the README
.PHONY: test
test:
	tests/run_all.sh

# protocol models, outside CI (Debian package rumur), with the configurations and
# negative runs of model/murphi/Makefile
MODEL_THREADS ?= 3
.PHONY: model
model:
	python3 model/vpu_model.py --selftest
	$(MAKE) -C model/murphi model model-negative OUT=$(CURDIR)/build/model THREADS=$(MODEL_THREADS)

# layout pictures for the run records
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef
.PHONY: pictures
pictures:
	mkdir -p build/pictures
	ODB=$(LANE_WORK)/results/asap7/vpu_lane/base/3_place.odb DEF=build/pictures/vpu_lane_place.def \
		openroad -exit -no_init -no_splash flow/scripts/write_def.tcl
	ODB=$(TOP_WORK)/results/asap7/vpu_top/base/3_place.odb DEF=build/pictures/vpu_top_place.def \
		openroad -exit -no_init -no_splash flow/scripts/write_def.tcl
	python3 flow/scripts/placement_png.py --def build/pictures/vpu_lane_place.def --lef $(CELL_LEFS) \
		--png build/pictures/vpu_lane_place.png --width 600
	python3 flow/scripts/placement_png.py --def build/pictures/vpu_top_place.def --lef $(CELL_LEFS) \
		$(LANE_VIEWS)/vpu_lane.lef --png build/pictures/vpu_top_place.png --width 700

# the project's own target scripts
# Each script prints its figure and ends with a PASS or FAIL line; make -k
# runs them all past a miss. They read the routed databases with their
# extracted parasitics, or with TARGETS_STAGE=4_cts the clock tree with wires
# estimated from placement.
TARGETS_STAGE ?= 6_final
TARGETS_WORK ?= build/targets
TARGETS_THREADS ?= 2
LANE_RESULTS = $(LANE_WORK)/results/asap7/vpu_lane/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/vpu_top/base
LANE_SCAN_CHAINS = $(LANE_WORK)/reports/asap7/vpu_lane/base/scan_chains.rpt
TOP_SCAN_CHAINS = $(TOP_WORK)/reports/asap7/vpu_top/base/scan_chains.rpt
# before routing, clock wires are estimated on the layers of each level's tree
LANE_CLOCK = SDC=flow/sdc/vpu_lane.sdc CLOCK_LAYERS=M5 CLOCK_PIN_TRANSITION='$(LANE_CLOCK_TRANSITION)'
TOP_CLOCK = SDC=flow/sdc/vpu_top.sdc CLOCK_LAYERS='M6 M7' LANE_VIEWS=$(LANE_VIEWS)

# target_script SCRIPT RESULTS: openroad on that level's database
target_script = FLOW_HOME=$(FLOW_HOME) ODB=$(2)/$(TARGETS_STAGE).odb \
	$(if $(filter 6_final,$(TARGETS_STAGE)),SPEF=$(2)/6_final.spef) \
	openroad -exit -no_init -no_splash -threads $(TARGETS_THREADS) flow/targets/$(1).tcl
# a script that stops on an error prints no verdict of its own; in a loop
# over corners the others still run
or_fail = || { echo "$(1) FAIL (exit $$?)"; exit 1; }
or_mark = || { echo "$(1) FAIL (exit $$?)"; status=1; }

.PHONY: targets-lane target-lane-hold target-lane-slvt target-lane-utilization target-lane-scan
targets-lane: target-lane-hold target-lane-slvt target-lane-utilization target-lane-scan
target-lane-hold:
	$(call target_script,hold_share,$(LANE_RESULTS)) $(call or_fail,lane_hold_share)
target-lane-slvt:
	$(call target_script,slvt_share,$(LANE_RESULTS)) $(call or_fail,lane_slvt_share)
target-lane-utilization:
	$(call target_script,utilization,$(LANE_RESULTS)) $(call or_fail,lane_utilization)

# scan shift simulation: the kit's cells from Liberty, where clock gates have
# no function, so scan_chains.tcl writes their models beside the netlist
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
	INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib))
SCAN_CELLS = $(TARGETS_WORK)/scan_cells.v
SCAN_TB = macros/fakeregfile_64x64.sv flow/targets/scan_shift_tb.sv

$(SCAN_CELLS):
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(SCAN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# scan_chains LEVEL RESULTS REPORT [ENV]: chain table, netlist and clock gate models
scan_chains = mkdir -p $(TARGETS_WORK)/$(1) && SCAN_REPORT=$(3) CHAINS=$(TARGETS_WORK)/$(1)/chains.txt \
	GATE_MODELS=$(TARGETS_WORK)/$(1)/gates.v NETLIST=$(TARGETS_WORK)/$(1)/netlist.v $(4) \
	$(call target_script,scan_chains,$(2))

target-lane-scan: $(SCAN_CELLS)
	$(call scan_chains,lane,$(LANE_RESULTS),$(LANE_SCAN_CHAINS)) $(call or_fail,lane_scan_shift)
	iverilog -g2012 -s vpu_scan_shift_tb -o $(TARGETS_WORK)/lane/scan.vvp $(SCAN_CELLS) \
		$(TARGETS_WORK)/lane/gates.v $(TARGETS_WORK)/lane/netlist.v $(SCAN_TB)
	vvp -n $(TARGETS_WORK)/lane/scan.vvp +chains=$(TARGETS_WORK)/lane/chains.txt | tee $(TARGETS_WORK)/lane/scan.log
	grep -q "^SCAN PASS" $(TARGETS_WORK)/lane/scan.log

.PHONY: targets-top target-top-taps target-top-clock target-top-hold target-top-slvt target-top-scan target-top-budgets \
	target-top-neighbour
targets-top: target-top-taps target-top-clock target-top-hold target-top-slvt target-top-scan target-top-budgets \
	target-top-neighbour
target-top-taps:
	status=0; for corner in slow fast; do \
		CORNER=$$corner $(TOP_CLOCK) $(call target_script,tap_spread,$(TOP_RESULTS)) $(call or_mark,tap_spread at $$corner); \
	done; exit $$status

# the lane's own latencies first, at the same corner and stage
target-top-clock:
	mkdir -p $(TARGETS_WORK)/top
	status=0; for corner in slow fast; do \
		CORNER=$$corner $(LANE_CLOCK) FIGURES=$(TARGETS_WORK)/top/lane_latency_$$corner.txt \
			$(call target_script,clock_latency,$(LANE_RESULTS)) && \
		CORNER=$$corner $(TOP_CLOCK) LANE_LATENCY=$(TARGETS_WORK)/top/lane_latency_$$corner.txt \
			$(call target_script,hierarchy_clock,$(TOP_RESULTS)) $(call or_mark,hierarchy_clock at $$corner); \
	done; exit $$status
target-top-hold:
	LANE_ODB=$(LANE_RESULTS)/$(TARGETS_STAGE).odb $(call target_script,hold_share,$(TOP_RESULTS)) \
		$(call or_fail,top_hold_share)
target-top-slvt:
	LANE_ODB=$(LANE_RESULTS)/$(TARGETS_STAGE).odb $(call target_script,slvt_share,$(TOP_RESULTS)) \
		$(call or_fail,top_slvt_share)

# Icarus takes over ten minutes at the top, so Verilator runs it there
target-top-scan: $(SCAN_CELLS)
	$(call scan_chains,lane,$(LANE_RESULTS),$(LANE_SCAN_CHAINS)) $(call or_fail,lane_scan_shift)
	$(call scan_chains,top,$(TOP_RESULTS),$(TOP_SCAN_CHAINS),LANE_CHAINS=$(TARGETS_WORK)/lane/chains.txt) \
		$(call or_fail,top_scan_shift)
	verilator --binary --timing -j $(TARGETS_THREADS) -Wno-fatal -Wno-lint -Wno-style -DTOP \
		--top-module vpu_scan_shift_tb -Mdir $(TARGETS_WORK)/top/verilator -o scan $(SCAN_CELLS) \
		$(TARGETS_WORK)/top/gates.v $(TARGETS_WORK)/lane/gates.v $(TARGETS_WORK)/top/netlist.v \
		$(TARGETS_WORK)/lane/netlist.v $(SCAN_TB) > $(TARGETS_WORK)/top/verilator.log
	$(TARGETS_WORK)/top/verilator/scan +chains=$(TARGETS_WORK)/top/chains.txt | tee $(TARGETS_WORK)/top/scan.log
	grep -q "^SCAN PASS" $(TARGETS_WORK)/top/scan.log

# each lane pin group against the lane's budgets in flat timing, one session
# a corner and mode
# lane_budgets CORNER MODE [LANE_NETLIST]
lane_budgets = CORNER=$(1) MODE=$(2) FLOW_HOME=$(FLOW_HOME) SDC=flow/sdc/vpu_top.sdc LANE_CONFIG=signoff/vpu_lane.toml \
	LANE_NETLIST=$(or $(3),$(FLAT_LANE).v) TOP_NETLIST=$(FLAT_TOP).v TOP_SPEF=$(FLAT_TOP).spef \
	sta -no_init -no_splash -threads $(TARGETS_THREADS) -exit flow/targets/lane_budgets.tcl
target-top-budgets:
	mkdir -p $(TARGETS_WORK)/budgets
	status=0; for corner in slow fast; do for mode in func shift; do \
		log=$(TARGETS_WORK)/budgets/$${mode}_$$corner.log; \
		LANE_SPEF=$(FLAT_LANE).spef $(call lane_budgets,$$corner,$$mode) > $$log 2>&1 \
			$(call or_mark,lane_budgets in $$mode at $$corner); \
		grep -E "^(lane_budgets|reference|lane |u_lane|unannotated|Error)" $$log; \
	done; done; exit $$status

# hold by path class on the flat die, then with each lane's tap moved in turn
neighbour_hold = CORNER=$(1) MODE=func FLOW_HOME=$(FLOW_HOME) SDC=flow/sdc/vpu_top.sdc \
	LANE_NETLIST=$(FLAT_LANE).v TOP_NETLIST=$(FLAT_TOP).v TOP_SPEF=$(FLAT_TOP).spef \
	sta -no_init -no_splash -threads $(TARGETS_THREADS) -exit flow/targets/neighbour_hold.tcl
target-top-neighbour:
	mkdir -p $(TARGETS_WORK)/top
	status=0; for corner in slow fast; do \
		log=$(TARGETS_WORK)/top/neighbour_$$corner.log; \
		LANE_SPEF=$(FLAT_LANE).spef $(call neighbour_hold,$$corner) > $$log 2>&1 \
			$(call or_mark,neighbour_hold at $$corner); \
		grep -v "^Warning" $$log; \
	done; exit $$status

# flat timing of the whole die in sta, on the routed netlists and their
# extracted parasitics, one corner and mode a session
FLAT_LANE = $(LANE_RESULTS)/6_final
FLAT_TOP = $(TOP_RESULTS)/6_final
flat_timing = CORNER=$(1) MODE=$(2) FLOW_HOME=$(FLOW_HOME) SDC=flow/sdc/vpu_top.sdc \
	LANE_NETLIST=$(FLAT_LANE).v TOP_NETLIST=$(FLAT_TOP).v TOP_SPEF=$(FLAT_TOP).spef \
	sta -no_init -no_splash -threads $(TARGETS_THREADS) -exit flow/targets/flat_timing.tcl

.PHONY: flat-timing
flat-timing:
	mkdir -p $(TARGETS_WORK)/flat
	status=0; for corner in slow fast; do for mode in func shift; do \
		log=$(TARGETS_WORK)/flat/$${mode}_$$corner.log; \
		LANE_SPEF=$(FLAT_LANE).spef $(call flat_timing,$$corner,$$mode) > $$log 2>&1 || status=1; \
		grep -E "^flat_timing|unannotated|^Error" $$log; \
	done; done; exit $$status

# each script must fail on a damaged copy of its input or a bad input
SELFTEST = $(TARGETS_WORK)/selftest
# damage FAULT RESULTS: a damaged copy under the stage's own name
# (the routed stage's parasitics go with the copy, since the scripts read them)
damage = mkdir -p $(SELFTEST)/$(1) && FLOW_HOME=$(FLOW_HOME) ODB=$(2)/$(TARGETS_STAGE).odb DAMAGE=$(1) \
	DAMAGED_ODB=$(SELFTEST)/$(1)/$(TARGETS_STAGE).odb openroad -exit -no_init -no_splash tests/cases/targets_damage.tcl \
	$(if $(filter 6_final,$(TARGETS_STAGE)),&& cp $(2)/6_final.spef $(SELFTEST)/$(1)/)
damaged = $(call target_script,$(1),$(SELFTEST)/$(2))

.PHONY: targets-selftest
targets-selftest: $(SCAN_CELLS)
	$(call damage,hold,$(LANE_RESULTS))
	! $(call damaged,hold_share,hold) > $(SELFTEST)/hold.log 2>&1
	grep -q "lane_hold_share FAIL; pending row" $(SELFTEST)/hold.log
	$(call damage,slvt,$(LANE_RESULTS))
	! $(call damaged,slvt_share,slvt) > $(SELFTEST)/slvt.log 2>&1
	grep -q "lane_slvt_share FAIL; pending row" $(SELFTEST)/slvt.log
	$(call damage,utilization,$(LANE_RESULTS))
	! $(call damaged,utilization,utilization) > $(SELFTEST)/utilization.log 2>&1
	grep -q "lane_utilization FAIL; pending row" $(SELFTEST)/utilization.log
	$(call damage,scan,$(LANE_RESULTS))
	$(call scan_chains,selftest/scan,$(SELFTEST)/scan,$(LANE_SCAN_CHAINS))
	iverilog -g2012 -s vpu_scan_shift_tb -o $(SELFTEST)/scan/scan.vvp $(SCAN_CELLS) \
		$(SELFTEST)/scan/gates.v $(SELFTEST)/scan/netlist.v $(SCAN_TB)
	vvp -n $(SELFTEST)/scan/scan.vvp +chains=$(SELFTEST)/scan/chains.txt > $(SELFTEST)/scan.log
	grep -q "^SCAN FAIL" $(SELFTEST)/scan.log
	$(call damage,tap,$(TOP_RESULTS))
	! CORNER=slow $(TOP_CLOCK) $(call damaged,tap_spread,tap) \
		> $(SELFTEST)/tap.log 2>&1
	grep -q "tap_spread FAIL; pending row" $(SELFTEST)/tap.log
	! CORNER=slow $(TOP_CLOCK) LANE_LATENCY=tests/cases/lane_latency_late.txt \
		$(call target_script,hierarchy_clock,$(TOP_RESULTS)) > $(SELFTEST)/clock.log 2>&1
	grep -q "clock_insertion FAIL; pending row" $(SELFTEST)/clock.log
	grep -q "clock_lane_latency FAIL; pending row" $(SELFTEST)/clock.log
	grep -q "clock_leaf_offset FAIL; pending row" $(SELFTEST)/clock.log
	grep -q "clock_pin_transition FAIL; pending row" $(SELFTEST)/clock.log
	awk '/^\*CAP/ { cap = 1; print; next } /^\*(RES|END)/ { cap = 0 } cap && NF >= 3 { $$NF = $$NF * 30 } { print }' \
		$(FLAT_LANE).spef > $(SELFTEST)/lane_heavy.spef
	! LANE_SPEF=$(SELFTEST)/lane_heavy.spef $(call flat_timing,slow,func) > $(SELFTEST)/flat.log 2>&1
	grep -q "flat_timing FAIL; pending row" $(SELFTEST)/flat.log
	! LANE_SPEF=$(SELFTEST)/lane_heavy.spef $(call lane_budgets,slow,func) > $(SELFTEST)/budgets.log 2>&1
	# the clean die already misses the reset's budget, so the heavy lane must
	# also be seen to push its outputs past their share
	grep -q "lane_budgets miss: u_lane[0-3] xo_\* budget setup" $(SELFTEST)/budgets.log
	grep -q "lane_budgets FAIL; pending row" $(SELFTEST)/budgets.log
	# one status output of the lane left without its driver, beside its
	# timed neighbours in the group
	sed 's/\.Y(sts_flags\[2\]));/.Y());/' $(FLAT_LANE).v > $(SELFTEST)/lane_open.v
	! grep -q "Y(sts_flags\[2\])" $(SELFTEST)/lane_open.v
	! LANE_SPEF=$(FLAT_LANE).spef $(call lane_budgets,fast,func,$(SELFTEST)/lane_open.v) \
		> $(SELFTEST)/budgets_open.log 2>&1
	grep -q "lane_budgets miss: u_lane[0-3]/sts_flags\[2\] has no arrival, and no tie cell drives it" \
		$(SELFTEST)/budgets_open.log
	awk '/^\*D_NET/ { nets++ } nets == 100 && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip { print }' \
		$(FLAT_LANE).spef > $(SELFTEST)/lane_partial.spef
	! LANE_SPEF=$(SELFTEST)/lane_partial.spef $(call flat_timing,slow,func) > $(SELFTEST)/flat_partial.log 2>&1
	grep -q "flat_timing FAIL: .* drivers have no parasitics" $(SELFTEST)/flat_partial.log
	! LANE_SPEFS="u_lane0 $(FLAT_LANE).spef u_lane1 $(FLAT_LANE).spef u_lane3 $(FLAT_LANE).spef" \
		$(call neighbour_hold,fast) > $(SELFTEST)/neighbour.log 2>&1
	grep -q "neighbour_hold FAIL: .* drivers have no parasitics" $(SELFTEST)/neighbour.log
	# taps allowed to drift further than the crossings' hold margin
	! TAP_LIMIT=60 LANE_SPEF=$(FLAT_LANE).spef $(call neighbour_hold,fast) > $(SELFTEST)/neighbour_taps.log 2>&1
	grep -q "neighbour_hold FAIL; pending row: .* with the tap of u_lane[0-3] [0-9]* ps early" $(SELFTEST)/neighbour_taps.log
	@echo "every target script fails on its damaged input, as it must"
include flow/handoff.mk
include flow/reports.mk
