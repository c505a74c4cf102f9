# Release 1.2: functional ECO on the routed databases of release 1.1. The
# patches in eco/ go onto copies of rtl/ and tb/ in build/eco; the lane's new
# logic is synthesized from that copy and stitched into release 1.1's routed
# lane, and the top is release 1.1's, checked again with the new lane views.
ECO_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LANE := build/brc_lane_eco
ECO_TOP := build/brc_eco
RELEASE_LANE := build/brc_lane
RELEASE_TOP := build/brc
ECO_LANE_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(shell scripts/rtl_files brc_lane))
ECO_LANE_ENV = LEVEL=brc_lane BUILD_DIR=$(ECO_LANE) RELEASE_DIR=$(RELEASE_LANE)
ECO_TOP_ENV = LEVEL=brc BUILD_DIR=$(ECO_TOP) RELEASE_DIR=$(RELEASE_TOP) LANE_VIEWS=$(ECO_LANE)
# The placement and routing sessions run on a fixed thread count, so that the
# ECO repeats exactly whatever THREADS the rest of the build takes.
ECO_THREADS := 8
ECO_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS)
ECO_LANE_VIEWS = $(ECO_LANE)/brc_lane.lef $(ECO_LANE)/brc_lane_SS.lib $(ECO_LANE)/brc_lane_FF.lib $(ECO_LANE)/brc_lane_TT.lib

.PHONY: eco-sources eco-lane eco-top eco

eco-sources: $(ECO_DIR)/sources.done
eco-lane: $(ECO_LANE)/6_final.odb $(ECO_LANE_VIEWS) $(ECO_LANE)/reports/eco_changes.tsv
eco-top: $(ECO_TOP)/6_final.odb
eco: eco-lane eco-top

$(ECO_DIR) $(ECO_LANE)/logs $(ECO_LANE)/reports $(ECO_TOP)/logs $(ECO_TOP)/reports:
	mkdir -p $@

# patched copies of the RTL and the testbench
$(ECO_DIR)/sources.stamp: FORCE | $(ECO_DIR)
	@scripts/content_stamp $@ $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(ECO_PATCHES)

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	touch $@

# lane: synthesis of the patched RTL, with the registers named as in release 1.1
$(ECO_LANE)/synth.stamp: $(ECO_DIR)/sources.done FORCE | $(ECO_LANE)/logs $(ECO_LANE)/reports
	@scripts/content_stamp $@ $(ECO_LANE_RTL) flow/common/kit.tcl flow/brc_lane/setup.tcl flow/common/synth.tcl scripts/eco_names.py eco/brc_lane.names

$(ECO_LANE)/1_synth.v: $(ECO_LANE)/synth.stamp
	$(ECO_LANE_ENV) RTL_FILES="$(ECO_LANE_RTL)" $(YOSYS) -q -l $(ECO_LANE)/logs/1_synth.log -c flow/common/synth.tcl
	python3 scripts/eco_names.py $@ eco/brc_lane.names

# the new cells of the changed endpoints' cones, and the nets that they change
$(ECO_LANE)/eco_cones.tcl: $(ECO_LANE)/1_synth.v eco/brc_lane.endpoints scripts/eco_cones.py
	python3 scripts/eco_cones.py $< eco/brc_lane.endpoints $@

$(ECO_LANE)/place.stamp: $(ECO_LANE)/eco_cones.tcl FORCE
	@scripts/content_stamp $@ $< $(RELEASE_LANE)/6_final.odb $(OPEN) $(SDC_FILES) flow/eco/place.tcl

$(ECO_LANE)/5_eco_place.odb: $(ECO_LANE)/place.stamp
	$(ECO_LANE_ENV) THREADS=$(ECO_THREADS) $(ECO_RUN) -log $(ECO_LANE)/logs/5_eco_place.log flow/eco/place.tcl

# routing of the changed nets in a scratch session, spliced into the placed DEF
$(ECO_LANE)/route.stamp: $(ECO_LANE)/5_eco_place.odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) flow/eco/route.tcl flow/eco/load.tcl scripts/eco_splice.py

# up to five rounds, each checked on the spliced block, with the markers on
# rerouted nets kept clear in the next
$(ECO_LANE)/5_route.odb: $(ECO_LANE)/route.stamp
	rm -f $(ECO_LANE)/eco_blocks.txt
	for round in 0 1 2 3 4; do \
	  $(ECO_LANE_ENV) THREADS=$(ECO_THREADS) $(ECO_RUN) -log $(ECO_LANE)/logs/5_eco_route_$$round.log flow/eco/route.tcl && \
	  python3 scripts/eco_splice.py $(ECO_LANE)/5_eco_place.def $(ECO_LANE)/5_eco_route_scratch.def $(ECO_LANE)/eco_nets.txt $(ECO_LANE)/5_route.def && \
	  $(ECO_LANE_ENV) THREADS=$(ECO_THREADS) $(ECO_RUN) -log $(ECO_LANE)/logs/5_eco_load_$$round.log flow/eco/load.tcl || exit 1; \
	  if [ "$$(cat $(ECO_LANE)/eco_check.txt)" = 0 ]; then exit 0; fi; \
	done; \
	echo "eco: the rerouted nets still have markers after five rounds"; rm -f $@; exit 1

# fill, extraction and the GDS as in release 1.1, then the views a corner a
# session; release 1.2's timing views carry the lane's own derates
$(ECO_LANE)/final.stamp: $(ECO_LANE)/5_route.odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) $(SDC_FILES) flow/common/final.tcl scripts/def_to_gds.py

$(ECO_LANE)/6_final.odb: $(ECO_LANE)/final.stamp
	$(ECO_LANE_ENV) FINAL_FROM=5_route $(OPENROAD_RUN) -log $(ECO_LANE)/logs/6_final.log flow/common/final.tcl

$(ECO_LANE)/abstract.stamp: $(ECO_LANE)/6_final.odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) $(SDC_FILES) flow/common/abstract.tcl flow/common/abstract_derates.tcl

$(ECO_LANE)/brc_lane.lef: $(ECO_LANE)/abstract.stamp
	$(ECO_LANE_ENV) ABSTRACT_FROM=6_final VIEW=lef $(OPENROAD_RUN) -log $(ECO_LANE)/logs/7_abstract_lef.log flow/common/abstract.tcl

$(ECO_LANE)/brc_lane_%.lib: $(ECO_LANE)/abstract.stamp
	$(ECO_LANE_ENV) ABSTRACT_FROM=6_final VIEW=$* $(OPENROAD_RUN) -log $(ECO_LANE)/logs/7_abstract_$*.log flow/common/abstract.tcl
	$(ECO_LANE_ENV) ABSTRACT_FROM=6_final VIEW=$* $(OPENROAD_RUN) -log $(ECO_LANE)/logs/7_abstract_derates_$*.log flow/common/abstract_derates.tcl

$(ECO_LANE)/reports/eco_changes.tsv: $(ECO_LANE)/6_final.odb flow/eco/changes.tcl
	$(ECO_LANE_ENV) $(OPENROAD_RUN) -log $(ECO_LANE)/logs/eco_changes.log flow/eco/changes.tcl

# top: release 1.1's database and wiring over the ECO lane's views and GDS
$(ECO_TOP)/top_final.stamp: $(ECO_LANE_VIEWS) $(ECO_LANE)/6_final.odb FORCE | $(ECO_TOP)/logs $(ECO_TOP)/reports
	@scripts/content_stamp $@ $(ECO_LANE)/brc_lane.lef $(ECO_LANE)/brc_lane_SS.lib $(ECO_LANE)/6_final.gds $(RELEASE_TOP)/6_final.def \
	  $(RELEASE_TOP)/6_final.spef $(RELEASE_TOP)/1_synth.v $(TOP_OPEN) constraints/brc.func.sdc flow/eco/top.tcl flow/eco/swap.tcl scripts/def_to_gds.py

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/top_final.stamp
	$(ECO_TOP_ENV) $(OPENROAD_RUN) -log $(ECO_TOP)/logs/6_final.log flow/eco/top.tcl
	cp $(RELEASE_TOP)/1_synth.v $(ECO_TOP)/1_synth.v
