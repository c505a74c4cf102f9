# The top has its own synthesis and floorplan stages (lanes as black boxes,
# macros, keep-out, M9 grid) and shares the placement stages of flow/common.
TOP_BUILD := build/brc
LANE_VIEWS ?= build/brc_lane
TOP_RTL = $(filter-out rtl/brc_lane.sv,$(shell scripts/rtl_files brc))
TOP_ENV = LEVEL=brc BUILD_DIR=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS)
TOP_COMMON = flow/common/kit.tcl flow/brc/setup.tcl
TOP_OPEN = $(TOP_COMMON) flow/common/open.tcl flow/common/report.tcl
TOP_SDC = constraints/brc.func.sdc
LANE_ABSTRACT = $(LANE_VIEWS)/brc_lane.lef $(LANE_VIEWS)/brc_lane_SS.lib $(LANE_VIEWS)/brc_lane_FF.lib $(LANE_VIEWS)/brc_lane_TT.lib

.PHONY: brc-synth brc-floorplan brc-gplace brc-place brc-cts brc-grt brc-route brc-final brc-check brc-check-ci brc-bumps

brc-synth: $(TOP_BUILD)/1_synth.v
brc-floorplan: $(TOP_BUILD)/2_floorplan.odb
brc-gplace: $(TOP_BUILD)/3_1_gplace.odb
brc-place: $(TOP_BUILD)/3_place.odb
brc-cts: $(TOP_BUILD)/4_cts.odb
brc-grt: $(TOP_BUILD)/5_1_grt.odb
brc-route: $(TOP_BUILD)/5_route.odb
brc-final: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/logs $(TOP_BUILD)/reports:
	mkdir -p $@

$(TOP_BUILD)/top_synth.stamp: FORCE | $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@scripts/content_stamp $@ $(TOP_RTL) $(LANE_VIEWS)/brc_lane_SS.lib $(TOP_COMMON) flow/brc/synth.tcl

$(TOP_BUILD)/top_floorplan.stamp: $(TOP_BUILD)/1_synth.v FORCE
	@scripts/content_stamp $@ $< $(LANE_ABSTRACT) $(TOP_OPEN) flow/common/scan.tcl flow/brc/floorplan.tcl flow/brc/pdn.tcl

$(TOP_BUILD)/top_gplace.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	@scripts/content_stamp $@ $< $(TOP_OPEN) $(TOP_SDC) flow/common/gplace.tcl flow/brc/gplace.tcl

$(TOP_BUILD)/top_place.stamp: $(TOP_BUILD)/3_1_gplace.odb FORCE
	@scripts/content_stamp $@ $< $(TOP_OPEN) $(TOP_SDC) flow/common/repair.tcl flow/common/place.tcl

$(TOP_BUILD)/top_cts.stamp: $(TOP_BUILD)/3_place.odb FORCE
	@scripts/content_stamp $@ $< $(TOP_OPEN) $(TOP_SDC) flow/common/repair.tcl flow/common/cts.tcl flow/brc/clock.tcl

$(TOP_BUILD)/top_grt.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	@scripts/content_stamp $@ $< $(TOP_OPEN) $(TOP_SDC) flow/common/repair.tcl flow/common/grt.tcl

$(TOP_BUILD)/top_route.stamp: $(TOP_BUILD)/5_1_grt.odb FORCE
	@scripts/content_stamp $@ $< $(TOP_OPEN) $(TOP_SDC) flow/common/route.tcl

$(TOP_BUILD)/top_eco.stamp: $(TOP_BUILD)/5_2_droute.odb FORCE
	@scripts/content_stamp $@ $< $(TOP_OPEN) $(TOP_SDC) flow/common/repair.tcl flow/common/extract.tcl flow/common/eco.tcl flow/common/flavour.tcl

$(TOP_BUILD)/top_final.stamp: $(TOP_BUILD)/$(FINAL_FROM).odb FORCE
	@scripts/content_stamp $@ $< $(LANE_VIEWS)/6_final.gds $(TOP_OPEN) $(TOP_SDC) flow/common/final.tcl scripts/def_to_gds.py

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/top_synth.stamp
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth.log -c flow/brc/synth.tcl

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/top_floorplan.stamp
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/2_floorplan.log flow/brc/floorplan.tcl

$(TOP_BUILD)/3_1_gplace.odb: $(TOP_BUILD)/top_gplace.stamp
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/3_1_gplace.log flow/common/gplace.tcl

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/top_place.stamp
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/3_place.log flow/common/place.tcl

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/top_cts.stamp
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/4_cts.log flow/common/cts.tcl

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/top_grt.stamp
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/5_1_grt.log flow/common/grt.tcl

$(TOP_BUILD)/5_2_droute.odb: $(TOP_BUILD)/top_route.stamp
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/5_2_droute.log flow/common/route.tcl

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/top_eco.stamp
	$(TOP_ENV) STAGE=5_2_droute $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/5_2_extract.log flow/common/extract.tcl
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/5_route.log flow/common/eco.tcl

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/top_final.stamp
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/6_final.log flow/common/final.tcl

# floorplan and scan targets of the placed top and lane
LANE_PLACED ?= build/brc_lane/3_place.odb

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/3_place.odb
	DB=$< DEF=$@ $(OPENROAD_RUN) flow/brc/write_def.tcl

$(TOP_BUILD)/lane_3_place.def: $(LANE_PLACED)
	DB=$< DEF=$@ $(OPENROAD_RUN) flow/brc/write_def.tcl

CHECK_ARGS = --top-def $(TOP_BUILD)/3_place.def --lane-def $(TOP_BUILD)/lane_3_place.def --pending signoff/pending \
  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
  --lef $(LANE_VIEWS)/brc_lane.lef \
  --top-settings flow/brc/setup.tcl --lane-settings flow/brc_lane/setup.tcl

brc-check: $(TOP_BUILD)/3_place.def $(TOP_BUILD)/lane_3_place.def
	python3 scripts/check_floorplan.py $(CHECK_ARGS)

brc-check-ci: $(TOP_BUILD)/3_place.def $(TOP_BUILD)/lane_3_place.def
	python3 scripts/check_floorplan.py $(CHECK_ARGS) --before-stitch

# feed points for the IR check, from the M9 straps of the built grid
brc-bumps: $(TOP_BUILD)/2_floorplan.odb
	$(TOP_ENV) DB=$< $(OPENROAD_RUN) flow/brc/bumps.tcl
