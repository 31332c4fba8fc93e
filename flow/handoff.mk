# hand-off views of both levels: GDS, abstract LEF, Liberty at each corner,
# netlist, extracted parasitics and constraints, with their checksums
HANDOFF = build/handoff
FINAL_VIEWS = gds v spef sdc

.PHONY: views
views: $(LANE_WORK)/views.done $(TOP_WORK)/final.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/vpu_lane $(HANDOFF)/vpu_top
	cp $(LANE_VIEWS)/vpu_lane.lef $(LANE_VIEWS)/vpu_lane_*.lib $(HANDOFF)/vpu_lane/
	for view in $(FINAL_VIEWS); do cp $(LANE_RESULTS)/6_final.$$view $(HANDOFF)/vpu_lane/vpu_lane.$$view || exit 1; done
	for corner in slow typical fast; do \
		$(orfs_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_SOURCE=6_final \
			VIEWS_DIR=$(abspath $(HANDOFF)/vpu_top) || exit 1; \
	done
	for view in $(FINAL_VIEWS); do cp $(TOP_RESULTS)/6_final.$$view $(HANDOFF)/vpu_top/vpu_top.$$view || exit 1; done
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS

# Every level from the committed files to GDS, the sign-off command on each
# (the lane first, since the top's levels check reads its run), and the
# project's own target scripts and flat timing. A miss in one step still runs
# the rest, and fails the target at the end.
SIGNOFF_THREADS ?= 4

.PHONY: signoff
signoff: views
	status=0; \
	signoff run signoff/vpu_lane.toml -j $(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/vpu_top.toml -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) -k targets-lane targets-top flat-timing TARGETS_STAGE=6_final || status=1; \
	exit $$status
