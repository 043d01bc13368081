BUILD      := build
LANE_VIEWS := $(BUILD)/pktz_lane/views

include tools/flow.mk
-include tools/sim.mk

FLOORPLAN_SCRIPTS_pktz_lane := flow/scan_swap.tcl flow/lane_pdn.tcl
PLACE_SCRIPTS_pktz_lane     := flow/lane_pins.tcl flow/scan_stitch.tcl
FLOORPLAN_SCRIPTS_pktz_top  := flow/scan_swap.tcl flow/top_floorplan.tcl flow/top_pdn.tcl $(LANE_VIEWS)/pktz_lane.lef $(LANE_VIEWS)/pktz_lane_fast.lib
PLACE_SCRIPTS_pktz_top      := flow/top_pins.tcl flow/scan_stitch.tcl

$(eval $(call level_rules,pktz_lane,,))
$(eval $(call level_rules,pktz_top,pktz_lane,$(LANE_VIEWS)/pktz_lane_slow.lib))

.PHONY: all synth-lane synth-top place-lane place-top views-lane early early-lane early-top check ci

all: place-lane place-top early check equiv-lane

# SYNTHESIS
synth-lane: $(BUILD)/pktz_lane/synth/pktz_lane.v
synth-top: $(BUILD)/pktz_top/synth/pktz_top.v

# PLACEMENT
place-lane: $(BUILD)/pktz_lane/pktz_lane_place.def
place-top: $(BUILD)/pktz_top/pktz_top_place.def

# LANE VIEWS FOR THE TOP
views-lane: $(LANE_VIEWS)/pktz_lane.lef $(LANE_VIEWS)/pktz_lane_slow.lib $(LANE_VIEWS)/pktz_lane_typical.lib $(LANE_VIEWS)/pktz_lane_fast.lib

# EARLY SIGN-OFF
# The lane on its placed layout, the top on its netlist with the lane as a black box.
early: early-lane early-top

early-lane: $(BUILD)/pktz_lane/pktz_lane_place.def
	$(call signoff_run,pktz_lane,--early $<)

early-top: $(BUILD)/pktz_top/synth/pktz_top.v views-lane
	$(call signoff_run,pktz_top,--early $<)

# FLOORPLAN AND SCAN CHECK
check: $(BUILD)/pktz_lane/pktz_lane_place.def
	LEVEL=pktz_lane DEF=$(BUILD)/pktz_lane/pktz_lane_place.def FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/check_floorplan.tcl
	if [ -f $(BUILD)/pktz_top/pktz_top_place.def ]; then \
	  LEVEL=pktz_top DEF=$(BUILD)/pktz_top/pktz_top_place.def LANE_LEF=$(LANE_VIEWS)/pktz_lane.lef FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/check_floorplan.tcl; \
	fi

# CONTINUOUS INTEGRATION
ci:
	$(call signoff_run,pktz_lane,--only lock,design,bench)
	$(call signoff_run,pktz_top,--only lock,design,bench)
	$(MAKE) place-lane
	$(MAKE) equiv-lane
	$(MAKE) early
	$(MAKE) check
