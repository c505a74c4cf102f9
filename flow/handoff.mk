# Hand-off views of both levels, copied or written from the final databases as
# they stand. make final, abstract and brc-final build those databases.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LANE_VIEWS ?= build/brc_lane
HANDOFF_TOP ?= build/brc
HANDOFF_LEF_STAMP ?= $(HANDOFF_TOP)/top_floorplan.stamp
HANDOFF_LANE ?= $(HANDOFF_LANE_VIEWS)
HANDOFF_CORNERS := SS TT FF
STA ?= sta

LANE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/brc_lane_$(corner).lib)
LANE_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/brc_lane_$(corner).spef)
TOP_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/brc_$(corner).spef)
LANE_SDCS = $(HANDOFF_DIR)/brc_lane.func.sdc $(HANDOFF_DIR)/brc_lane.shift.sdc
TOP_SDCS = $(HANDOFF_DIR)/brc.func.sdc $(HANDOFF_DIR)/brc.shift.sdc
HANDOFF_VIEWS = $(HANDOFF_DIR)/brc_lane.gds $(HANDOFF_DIR)/brc_lane.lef $(LANE_LIBS) \
  $(HANDOFF_DIR)/brc_lane.v $(LANE_SPEFS) $(LANE_SDCS) \
  $(HANDOFF_DIR)/brc.gds $(HANDOFF_DIR)/brc.v $(TOP_SPEFS) $(TOP_SDCS)

.PHONY: handoff handoff-pins handoff-capture FORCE

handoff: $(HANDOFF_DIR)/SHA256SUMS

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# The lane's views and the top's stamps are read by content, as the top's own
# stages read them, so that a hand-off never starts a stage of either level.
$(HANDOFF_WORK)/views.stamp: FORCE | $(HANDOFF_WORK)
	@scripts/content_stamp $@ $(HANDOFF_LANE_VIEWS)/brc_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/brc_lane_$(corner).lib) \
	  $(HANDOFF_LEF_STAMP) $(HANDOFF_TOP)/top_final.stamp

# $(call recorded,FILE,STAMP) fails unless the stage of STAMP read exactly this FILE
recorded = grep -q "^$$(sha256sum < $(1) | cut -c1-64)  .*/$(notdir $(1))$$" $(2) \
  || { echo "handoff: $(1) is not the $(notdir $(1)) that $(2) records"; exit 1; }

# lane
# The abstract must be the very file that the top was built on, and the lane's
# layout the one that the top's final stage merged into its GDS.
$(HANDOFF_DIR)/brc_lane.lef: $(HANDOFF_WORK)/views.stamp | $(HANDOFF_DIR)
	@$(call recorded,$(HANDOFF_LANE_VIEWS)/brc_lane.lef,$(HANDOFF_LEF_STAMP))
	cp $(HANDOFF_LANE_VIEWS)/brc_lane.lef $@

$(HANDOFF_DIR)/brc_lane.gds: $(HANDOFF_LANE)/6_final.gds $(HANDOFF_WORK)/views.stamp | $(HANDOFF_DIR)
	@$(call recorded,$<,$(HANDOFF_TOP)/top_final.stamp)
	cp $< $@

$(LANE_LIBS): $(HANDOFF_DIR)/brc_lane_%.lib: $(HANDOFF_WORK)/views.stamp | $(HANDOFF_DIR)
	cp $(HANDOFF_LANE_VIEWS)/brc_lane_$*.lib $@

$(HANDOFF_DIR)/brc_lane.v: $(HANDOFF_LANE)/6_final.v | $(HANDOFF_DIR)
	cp $< $@

# the kit has one set of extraction rules, so every corner gets the same parasitics
$(LANE_SPEFS): $(HANDOFF_LANE)/6_final.spef | $(HANDOFF_DIR)
	cp $< $@

# top
$(HANDOFF_DIR)/brc.gds: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_DIR)/brc_lane.gds | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/brc.v: $(HANDOFF_TOP)/6_final.v | $(HANDOFF_DIR)
	cp $< $@

$(TOP_SPEFS): $(HANDOFF_TOP)/6_final.spef | $(HANDOFF_DIR)
	cp $< $@

# constraints of both modes, with the mean clock arrival resolved on the final netlist
# $(call write_sdc,LEVEL,NETLIST,SPEF)
write_sdc = LEVEL=$(1) LANE_VIEWS=$(HANDOFF_LANE_VIEWS) NETLIST=$(2) SPEF=$(3) SDC=$< OUT=$@ \
  $(STA) -no_init -no_splash -exit flow/common/handoff_sdc.tcl > $(HANDOFF_WORK)/$(@F).log 2>&1 \
  || { echo "handoff: writing $@ failed, see $(HANDOFF_WORK)/$(@F).log"; exit 1; }; \
  if grep -E "^(Error|Warning [0-9]+: .*\.sdc line)" $(HANDOFF_WORK)/$(@F).log; then rm -f $@; exit 1; fi

$(LANE_SDCS): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc $(HANDOFF_LANE)/6_final.v $(HANDOFF_LANE)/6_final.spef \
    flow/common/handoff_sdc.tcl | $(HANDOFF_WORK)
	@$(call write_sdc,brc_lane,$(HANDOFF_LANE)/6_final.v,$(HANDOFF_LANE)/6_final.spef)

$(TOP_SDCS): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.spef \
    $(HANDOFF_WORK)/views.stamp flow/common/handoff_sdc.tcl | $(HANDOFF_WORK)
	@$(call write_sdc,brc,$(HANDOFF_TOP)/6_final.v,$(HANDOFF_TOP)/6_final.spef)

# generated tables and reports in the documents, each with an optional note on the databases
PINS_NOTE ?=
handoff-pins: $(HANDOFF_TOP)/6_final.def $(HANDOFF_LANE)/6_final.def
	python3 scripts/pin_order.py --top-def $(HANDOFF_TOP)/6_final.def --lane-def $(HANDOFF_LANE)/6_final.def \
	  --doc doc/integration.rst $(if $(PINS_NOTE),--note "$(PINS_NOTE)")

CAPTURE_NOTE ?=
CAPTURE_OUT ?= build/capture_report
handoff-capture: $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.spef $(HANDOFF_LANE)/6_final.v $(HANDOFF_LANE)/6_final.spef
	scripts/capture_report --top-netlist $(HANDOFF_TOP)/6_final.v --top-spef $(HANDOFF_TOP)/6_final.spef \
	  --lane-netlist $(HANDOFF_LANE)/6_final.v --lane-spef $(HANDOFF_LANE)/6_final.spef \
	  --out $(CAPTURE_OUT) --report runs/capture_report.rst $(if $(CAPTURE_NOTE),--note "$(CAPTURE_NOTE)")
