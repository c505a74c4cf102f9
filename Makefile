LEVEL ?= brc_lane
THREADS ?= 4
ABSTRACT_FROM ?= 6_final
VIEW_DERATES ?= 1
# the stage that the final stage fills and writes out: 5_route (after the
# repair on extracted parasitics), or 5_2_droute (the routed database as it is)
FINAL_FROM ?= 5_route

BUILD_DIR := build/$(LEVEL)
RTL_FILES = $(shell scripts/rtl_files $(LEVEL))
# the stages read the functional constraints alone, and shift mode is judged by
# sign-off and the constraint checks
SDC_FILES = constraints/$(LEVEL).func.sdc

export LEVEL THREADS BUILD_DIR RTL_FILES ABSTRACT_FROM FINAL_FROM

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

COMMON = flow/common/kit.tcl flow/$(LEVEL)/setup.tcl
OPEN = $(COMMON) flow/common/open.tcl flow/common/report.tcl

.DELETE_ON_ERROR:
.PHONY: synth floorplan gplace place cts grt droute route final abstract ci-flow signoff clean FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
gplace: $(BUILD_DIR)/3_1_gplace.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
droute: $(BUILD_DIR)/5_2_droute.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.odb
abstract: $(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL)_SS.lib $(BUILD_DIR)/$(LEVEL)_FF.lib $(BUILD_DIR)/$(LEVEL)_TT.lib

$(BUILD_DIR)/logs $(BUILD_DIR)/reports:
	mkdir -p $@

# stamps hold the hash of every input of a stage
$(BUILD_DIR)/synth.stamp: FORCE | $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@scripts/content_stamp $@ $(RTL_FILES) $(COMMON) flow/common/synth.tcl

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	@scripts/content_stamp $@ $< $(OPEN) flow/common/floorplan.tcl flow/common/scan.tcl flow/common/pdn.tcl flow/$(LEVEL)/floorplan.tcl

$(BUILD_DIR)/gplace.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) $(SDC_FILES) flow/common/gplace.tcl $(wildcard flow/$(LEVEL)/gplace.tcl)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/3_1_gplace.odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) $(SDC_FILES) flow/common/repair.tcl flow/common/place.tcl

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/3_place.odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) $(SDC_FILES) flow/common/repair.tcl flow/common/cts.tcl flow/$(LEVEL)/clock.tcl

$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) $(SDC_FILES) flow/common/repair.tcl flow/common/grt.tcl

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/5_1_grt.odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) $(SDC_FILES) flow/common/route.tcl

$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/5_2_droute.odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) $(SDC_FILES) constraints/$(LEVEL).shift.sdc flow/common/repair.tcl flow/common/extract.tcl flow/common/eco.tcl flow/common/flavour.tcl flow/common/eco_shift.tcl

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/$(FINAL_FROM).odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) $(SDC_FILES) flow/common/final.tcl scripts/def_to_gds.py

$(BUILD_DIR)/abstract.stamp: $(BUILD_DIR)/$(ABSTRACT_FROM).odb FORCE
	@scripts/content_stamp $@ $< $(OPEN) $(SDC_FILES) flow/common/abstract.tcl flow/common/abstract_derates.tcl

# stages
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	$(YOSYS) -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/common/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/2_floorplan.log flow/common/floorplan.tcl

$(BUILD_DIR)/3_1_gplace.odb: $(BUILD_DIR)/gplace.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/3_1_gplace.log flow/common/gplace.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/3_place.log flow/common/place.tcl

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/4_cts.log flow/common/cts.tcl

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/grt.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_1_grt.log flow/common/grt.tcl

$(BUILD_DIR)/5_2_droute.odb: $(BUILD_DIR)/route.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_2_droute.log flow/common/route.tcl

# flavour swaps on extracted parasitics, the extraction in a session of its own,
# then two rounds of shift-mode hold swaps and a last list of what is left
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/eco.stamp
	STAGE=5_2_droute $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_2_extract.log flow/common/extract.tcl
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_route.log flow/common/eco.tcl
	for round in 0 1; do \
	  SHIFT_STEP=paths SHIFT_CORNER=SS $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_route_shift_$${round}_SS.log flow/common/eco_shift.tcl && \
	  SHIFT_STEP=paths SHIFT_CORNER=FF $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_route_shift_$${round}_FF.log flow/common/eco_shift.tcl && \
	  SHIFT_STEP=fix $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_route_shift_$${round}_fix.log flow/common/eco_shift.tcl || exit 1; \
	done
	SHIFT_STEP=paths SHIFT_CORNER=SS $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_route_shift_SS.log flow/common/eco_shift.tcl
	SHIFT_STEP=paths SHIFT_CORNER=FF $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_route_shift_FF.log flow/common/eco_shift.tcl

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/final.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_final.log flow/common/final.tcl

# one session a corner, so each view keeps its own clock-to-output
$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/abstract.stamp
	VIEW=lef $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/7_abstract_lef.log flow/common/abstract.tcl

# Each view's setup and hold figures then take the lane's own derates in a
# second session (flow/common/abstract_derates.tcl), so that the top's repair
# reads its inputs' hold as flat timing does. VIEW_DERATES=0 leaves them out,
# for CI's views of the placed lane, which feed only the top's early run.
$(BUILD_DIR)/$(LEVEL)_%.lib: $(BUILD_DIR)/abstract.stamp
	VIEW=$* $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/7_abstract_$*.log flow/common/abstract.tcl
	if [ "$(VIEW_DERATES)" != 0 ]; then \
	  VIEW=$* $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/7_abstract_derates_$*.log flow/common/abstract_derates.tcl; \
	fi

ci-flow:
	$(MAKE) LEVEL=brc_lane gplace
	LEVEL=brc_lane BUILD_DIR=build/brc_lane MODE=shift $(OPENROAD_RUN) -log build/brc_lane/logs/ci_check_shift.log flow/common/check.tcl
	LEVEL=brc_lane BUILD_DIR=build/brc_lane MODE=func $(OPENROAD_RUN) -log build/brc_lane/logs/ci_check_func.log flow/common/check.tcl

# both levels to GDS, the sign-off command at each and the own checks; runs for hours
signoff:
	THREADS=$(THREADS) scripts/full_signoff

clean:
	rm -rf $(BUILD_DIR)

-include flow/brc.mk
-include flow/handoff.mk
