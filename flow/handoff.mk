# hand-off views of both levels: GDS, netlist, abstract LEF, Liberty and SPEF
# at each corner and the SDC of each mode, with their checksums
HANDOFF = build/handoff
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

# handoff_level ORFS DESIGN RESULTS: netlist, GDS, parasitics and constraints
# The kit has one extraction model, so every corner gets the routed
# database's own extraction, as in sign-off.
define handoff_level
	cp $(3)/6_final.v $(HANDOFF)/$(2)/$(2).v
	cp $(3)/6_final.gds $(HANDOFF)/$(2)/$(2).gds
	for corner in $(VIEW_CORNERS); do cp $(3)/6_final.spef $(HANDOFF)/$(2)/$(2)_$$corner.spef || exit 1; done
	for mode in $(VIEW_MODES); do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
			SIGNOFF_MODE=$$mode VIEWS_DIR=$(abspath $(HANDOFF)/$(2)) || exit 1; \
	done
endef

.PHONY: views
views: $(LANE_WORK)/views.done $(TOP_WORK)/final.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/vpu_lane $(HANDOFF)/vpu_top
	cp $(LANE_VIEWS)/vpu_lane.lef $(LANE_VIEWS)/vpu_lane_*.lib $(LANE_VIEWS)/vpu_lane_*.clock $(HANDOFF)/vpu_lane/
	$(call handoff_level,$(orfs_lane),vpu_lane,$(LANE_RESULTS))
	for corner in $(VIEW_CORNERS); do \
		$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_SOURCE=6_final \
			VIEWS_DIR=$(abspath $(HANDOFF)/vpu_top) || exit 1; \
	done
	$(call handoff_level,$(orfs_top),vpu_top,$(TOP_RESULTS))
	python3 flow/scripts/check_views.py $(call view_libs,$(HANDOFF))
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS

# every view's clk tree paths against the latency file beside it
view_libs = $(foreach level,vpu_lane vpu_top,$(foreach corner,$(VIEW_CORNERS),$(1)/$(level)/$(level)_$(corner).lib))

.PHONY: check-views
check-views:
	python3 flow/scripts/check_views.py $(call view_libs,$(HANDOFF))

# the check must fail on a damaged view: one tree path moved, one group renamed
DAMAGED_VIEWS = build/views_selftest
.PHONY: check-views-selftest
check-views-selftest:
	python3 flow/scripts/check_views.py $(HANDOFF)/vpu_top/vpu_top_slow.lib
	rm -rf $(DAMAGED_VIEWS)
	mkdir -p $(DAMAGED_VIEWS)/moved $(DAMAGED_VIEWS)/renamed
	cp $(HANDOFF)/vpu_top/vpu_top_slow.clock $(DAMAGED_VIEWS)/moved/
	cp $(HANDOFF)/vpu_top/vpu_top_slow.clock $(DAMAGED_VIEWS)/renamed/
	awk '/max_clock_tree_path/ && !done { found = 1 } found && /values\(/ { sub(/values\("/, "values(\"1"); found = 0; done = 1 } { print }' \
		$(HANDOFF)/vpu_top/vpu_top_slow.lib > $(DAMAGED_VIEWS)/moved/vpu_top_slow.lib
	sed '0,/min_clock_tree_path/s//combinational/' $(HANDOFF)/vpu_top/vpu_top_slow.lib > $(DAMAGED_VIEWS)/renamed/vpu_top_slow.lib
	! python3 flow/scripts/check_views.py $(DAMAGED_VIEWS)/moved/vpu_top_slow.lib > $(DAMAGED_VIEWS)/moved.log
	grep -q "check_views FAIL: vpu_top_slow.lib max_clock_tree_path cell_rise is" $(DAMAGED_VIEWS)/moved.log
	! python3 flow/scripts/check_views.py $(DAMAGED_VIEWS)/renamed/vpu_top_slow.lib > $(DAMAGED_VIEWS)/renamed.log
	grep -q "check_views FAIL: vpu_top_slow.lib: clk has no min_clock_tree_path" $(DAMAGED_VIEWS)/renamed.log
	@echo "view check fails on the damaged views, as it must"

# the committed lane abstract, refreshed from the routed lane's views
# Sign-off compares the LEF byte for byte, so only the Liberty files get a
# line that names their generator.
LANE_ABSTRACT = views/vpu_lane

.PHONY: abstract-lane
abstract-lane: $(LANE_WORK)/views.done
	test "$(LANE_VIEW_SOURCE)" = 6_final || { echo "abstract-lane: the abstract comes from 6_final, not $(LANE_VIEW_SOURCE)"; exit 1; }
	mkdir -p $(LANE_ABSTRACT)
	cp $(LANE_VIEWS)/vpu_lane.lef $(LANE_ABSTRACT)/vpu_lane.lef
	for corner in $(VIEW_CORNERS); do \
		{ echo "/* written by flow/scripts/write_views.tcl from the routed lane and copied by make abstract-lane */"; \
			cat $(LANE_VIEWS)/vpu_lane_$$corner.lib; } > $(LANE_ABSTRACT)/vpu_lane_$$corner.lib || exit 1; \
	done

# Every level from the committed files to GDS, the sign-off command on each
# (the lane first, since the top's levels check reads its run), and the
# project's own target scripts and flat timing. A miss in one step still runs
# the rest, and fails the target at the end.
SIGNOFF_THREADS ?= 4
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, and a release
# run then takes SIGNOFF_FLAGS=--release, which compares with them; the
# command refuses both in one run
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: views
	status=0; \
	signoff run signoff/vpu_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/vpu_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k targets-lane targets-top flat-timing TARGETS_STAGE=6_final || status=1; \
	exit $$status
