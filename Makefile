BUILD      := build
LANE_VIEWS := $(BUILD)/pktz_lane/views

include tools/flow.mk
include tools/views.mk
-include tools/sim.mk
include tools/ports.mk

FLOORPLAN_SCRIPTS_pktz_lane := flow/scan_swap.tcl flow/lane_pdn.tcl
PLACE_SCRIPTS_pktz_lane     := flow/lane_pins.tcl flow/scan_stitch.tcl
FLOORPLAN_SCRIPTS_pktz_top  := flow/scan_swap.tcl flow/top_floorplan.tcl flow/top_lane_regions.tcl flow/top_pdn.tcl $(LANE_VIEWS)/pktz_lane.lef $(LANE_VIEWS)/pktz_lane_fast.lib
PLACE_SCRIPTS_pktz_top      := flow/top_pins.tcl flow/scan_stitch.tcl
CTS_SCRIPTS_pktz_lane       := flow/lane_clock_tree.tcl flow/cts_setup.tcl flow/cts_repair.tcl flow/scan_reorder.tcl flow/shift_mode.tcl flow/repair_args.tcl constraints/pktz_lane_func.sdc constraints/pktz_lane_shift.sdc
GRT_SCRIPTS_pktz_lane       := flow/lane_grt_before.tcl flow/shift_mode.tcl flow/repair_args.tcl
CTS_SCRIPTS_pktz_top        := flow/cts_setup.tcl flow/top_clock_tree.tcl flow/shift_mode.tcl flow/top_cts_before.tcl flow/top_cts_after.tcl flow/scan_reorder.tcl flow/port_hold_credit.tcl flow/repair_args.tcl constraints/pktz_top_func.sdc constraints/pktz_top_shift.sdc tools/crosstalk_off.tcl
GRT_SCRIPTS_pktz_top        := flow/shift_mode.tcl flow/repair_args.tcl flow/top_grt_before.tcl flow/port_hold_credit.tcl flow/top_grt_after.tcl
ECO_SCRIPTS_pktz_top        := flow/top_eco_before.tcl flow/port_hold_credit.tcl

$(eval $(call level_rules,pktz_lane,,))
$(eval $(call level_rules,pktz_top,pktz_lane,$(LANE_VIEWS)/pktz_lane_slow.lib))
$(eval $(call route_rules,pktz_lane))
$(eval $(call route_rules,pktz_top))

.PHONY: all synth-lane synth-top place-lane place-top cts-lane grt-lane route-lane eco-lane final-lane cts-top grt-top route-top eco-top gds-top final-top views-lane early early-lane early-top check ci

all: place-lane place-top early check equiv-lane

# SYNTHESIS
synth-lane: $(BUILD)/pktz_lane/synth/pktz_lane.v
synth-top: $(BUILD)/pktz_top/synth/pktz_top.v

# PLACEMENT
place-lane: $(BUILD)/pktz_lane/pktz_lane_place.def
place-top: $(BUILD)/pktz_top/pktz_top_place.def

# CLOCK TREE AND ROUTING
cts-lane: $(call results_dir,pktz_lane)/4_cts.odb
grt-lane: $(call results_dir,pktz_lane)/5_1_grt.odb
route-lane: $(call results_dir,pktz_lane)/5_route.odb
eco-lane: $(call results_dir,pktz_lane)/5_4_hold_eco.odb
cts-top: $(call results_dir,pktz_top)/4_cts.odb
grt-top: $(call results_dir,pktz_top)/5_1_grt.odb
route-top: $(call results_dir,pktz_top)/5_route.odb
eco-top: $(call results_dir,pktz_top)/5_4_hold_eco.odb

# FINAL DEF, NETLIST AND GDS
final-lane: $(BUILD)/pktz_lane/pktz_lane_final.def $(BUILD)/pktz_lane/pktz_lane.gds
gds-top: $(call results_dir,pktz_top)/6_final.gds
final-top: $(BUILD)/pktz_top/pktz_top_final.def $(BUILD)/pktz_top/pktz_top.gds

# LANE VIEWS FOR THE TOP
# The layout reads the functional views. The top's sign-off reads these too, and in shift the lane's
# hand-off shift views.
views-lane: $(LANE_VIEWS)/pktz_lane.lef $(LANE_VIEWS)/pktz_lane_slow.lib $(LANE_VIEWS)/pktz_lane_typical.lib $(LANE_VIEWS)/pktz_lane_fast.lib \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pktz_lane/pktz_lane_shift_$(corner).lib)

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

# LAYOUT PICTURES
# From each level's final DEF, each under 300 KB for the README.
.PHONY: pictures

pictures: doc/images/pktz_lane.png doc/images/pktz_top.png

doc/images/pktz_lane.png: $(BUILD)/pktz_lane/pktz_lane_final.def scripts/layout_picture.tcl scripts/read_layout.tcl
	$(call layout_picture,$<,,720)

doc/images/pktz_top.png: $(BUILD)/pktz_top/pktz_top_final.def $(LANE_VIEWS)/pktz_lane.lef scripts/layout_picture.tcl scripts/read_layout.tcl
	$(call layout_picture,$<,$(LANE_VIEWS)/pktz_lane.lef,420)

layout_picture = rm -f $@ && mkdir -p doc/images && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(1) \
  PICTURE_LANE_LEF="$(2)" PICTURE_WIDTH=$(3) PICTURE_PNG=$@ openroad -exit -no_splash scripts/layout_picture.tcl \
  > $(BUILD)/$(notdir $@).log 2>&1 && test -s $@ || (tail -5 $(BUILD)/$(notdir $@).log; exit 1); \
  test $$(stat -c %s $@) -lt 300000 || (echo "$@ is over 300 KB"; exit 1)

# CONTINUOUS INTEGRATION
# Four independent parts, three at a time: the top's and the lane's function checks, the port
# tests, and the lane through placement with equivalence, early sign-off at both levels, the
# floorplan check and the RTL phase and four-state traffic checks. The top's mutants set the time.
.PHONY: ci-parts ci-top-function ci-lane-function ci-ports ci-layout

ci:
	$(MAKE) -j 3 --output-sync=target ci-parts

ci-parts: ci-top-function ci-lane-function ci-ports ci-layout

ci-top-function:
	$(SIGNOFF) run signoff/pktz_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci_pktz_top

ci-lane-function:
	$(SIGNOFF) run signoff/pktz_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_pktz_lane

ci-ports:
	$(MAKE) port-tests

ci-layout:
	$(MAKE) place-lane
	$(MAKE) equiv-lane
	$(MAKE) early
	$(MAKE) check
	$(MAKE) phase-rtl phase-selftest-rtl xtraffic

# PROJECT CHECKS
# Targets of the specification that sign-off does not measure.
SLVT_LIMIT_PCT             := 32
SKEW_LIMIT_PS              := 100
LINE_INSERTION_LIMIT_PS    := 595
DIVIDED_INSERTION_LIMIT_PS := 714
BOUNDARY_LIMIT_PS          := 100
BOUNDARY_HOLD_LIMIT_PS     := 0

include tools/checks.mk
include tools/phase.mk

# Each level's final netlist, or its placed one until sign-off has written it.
SLVT_LANE_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/pktz_lane/layout/final.v) $(BUILD)/pktz_lane/pktz_lane_place.v)
SLVT_TOP_NETLIST  ?= $(firstword $(wildcard $(BUILD)/signoff/pktz_top/layout/final.v) $(BUILD)/pktz_top/pktz_top_place.v)

.PHONY: checks slvt hold-buffers clock-cells

checks: xcheck xtraffic slvt flat-timing lane-insertion phase hold-buffers lane-budget clock-cells

slvt:
	tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) pktz_lane $(SLVT_LANE_NETLIST) pktz_top $(SLVT_TOP_NETLIST)

# HOLD BUFFERS
# Counted in each level's final layout by the pins that their chains end at. The lane's limit is
# half of its 1,246 of release 1.0.1, and the top's 4,000 is the target of release 1.1 against
# its 11,329.
HOLD_LIMIT_LANE ?= 623
HOLD_LIMIT_TOP  ?= 4000

hold-buffers: $(BUILD)/pktz_lane/pktz_lane_final.def $(BUILD)/pktz_top/pktz_top_final.def $(LANE_VIEWS)/pktz_lane.lef scripts/hold_buffers.tcl scripts/hold_trace.tcl
	mkdir -p $(BUILD)/hold
	LEVEL=pktz_lane DEF=$(BUILD)/pktz_lane/pktz_lane_final.def HOLD_LIMIT=$(HOLD_LIMIT_LANE) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/hold_buffers.tcl > $(BUILD)/hold/pktz_lane.log 2>&1; \
	  status=$$?; sed -n '/hold buffers in/,$$p' $(BUILD)/hold/pktz_lane.log; [ $$status -eq 0 ] && grep -q '^HOLD PASS' $(BUILD)/hold/pktz_lane.log
	LEVEL=pktz_top DEF=$(BUILD)/pktz_top/pktz_top_final.def LANE_LEF=$(LANE_VIEWS)/pktz_lane.lef HOLD_LIMIT=$(HOLD_LIMIT_TOP) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/hold_buffers.tcl > $(BUILD)/hold/pktz_top.log 2>&1; \
	  status=$$?; sed -n '/hold buffers in/,$$p' $(BUILD)/hold/pktz_top.log; [ $$status -eq 0 ] && grep -q '^HOLD PASS' $(BUILD)/hold/pktz_top.log

# CLOCK CELLS
# Buffers, gates and sinks of each clock tree in each level's final layout, from the clock ports
# and the two divider gates.
DIVIDER_GATES := clk_half u_clkrst.u_icg_half.u_icg clk_qtr u_clkrst.u_icg_qtr.u_icg

clock-cells: $(BUILD)/pktz_lane/pktz_lane_final.def $(BUILD)/pktz_top/pktz_top_final.def $(LANE_VIEWS)/pktz_lane.lef scripts/clock_cells.tcl
	mkdir -p $(BUILD)/clock
	LEVEL=pktz_lane DEF=$(BUILD)/pktz_lane/pktz_lane_final.def CLOCK_PORTS="clk_line scan_clk" DIVIDER_GATES="$(DIVIDER_GATES)" \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/clock_cells.tcl > $(BUILD)/clock/pktz_lane.log 2>&1; \
	  status=$$?; sed -n '/^CLOCK CELLS/,$$p' $(BUILD)/clock/pktz_lane.log; [ $$status -eq 0 ] && grep -q '^CLOCK CELLS PASS' $(BUILD)/clock/pktz_lane.log
	LEVEL=pktz_top DEF=$(BUILD)/pktz_top/pktz_top_final.def LANE_LEF=$(LANE_VIEWS)/pktz_lane.lef CLOCK_PORTS="clk_line hclk scan_clk" \
	  DIVIDER_GATES="$(DIVIDER_GATES)" FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/clock_cells.tcl > $(BUILD)/clock/pktz_top.log 2>&1; \
	  status=$$?; sed -n '/^CLOCK CELLS/,$$p' $(BUILD)/clock/pktz_top.log; [ $$status -eq 0 ] && grep -q '^CLOCK CELLS PASS' $(BUILD)/clock/pktz_top.log

# SIGN-OFF RUN PROBES
# Each reads one sign-off run as it lies (default this build's), on its own layout and parasitics.
# TRACE_ROOT is the checkout that the run was made from, and a $ in TRACE_TO is written $$ on
# make's command line. wire-classes takes the total from the run's report, or from
# WIRE_RECORDED_UM for a run that did not measure it. memory-inputs reads the top's run.
PROBE_DIR   := $(BUILD)/probe
PROBE_RUN   ?= $(BUILD)/signoff/pktz_lane
TRACE_ROOT  ?= $(CURDIR)
TRACE_MODE  ?= func
TRACE_CORNER ?= SS
TRACE_DELAY ?= max
TRACE_EDGE  ?=
TRACE_NAME  ?= trace
MEMORY_RUN  ?= $(BUILD)/signoff/pktz_top

.PHONY: path-trace wire-classes memory-inputs

path-trace: scripts/path_trace.tcl scripts/signoff_session.tcl
	@test -n "$$TRACE_TO" || { echo "TRACE FAIL: TRACE_TO names no endpoint"; exit 1; }
	@mkdir -p $(PROBE_DIR)
	TRACE_RUN=$(abspath $(PROBE_RUN)) TRACE_ROOT=$(abspath $(TRACE_ROOT)) TRACE_MODE=$(TRACE_MODE) TRACE_CORNER=$(TRACE_CORNER) \
	  TRACE_TO="$$TRACE_TO" TRACE_DELAY=$(TRACE_DELAY) TRACE_EDGE=$(TRACE_EDGE) TRACE_OUT=$(abspath $(PROBE_DIR))/$(TRACE_NAME).rpt \
	  openroad -exit -no_splash scripts/path_trace.tcl > $(PROBE_DIR)/$(TRACE_NAME).log 2>&1; \
	  status=$$?; grep -h -e '^place' -e '^input' -e '^TRACE' $(PROBE_DIR)/$(TRACE_NAME).log; \
	  [ $$status -eq 0 ] && grep -q '^TRACE DONE' $(PROBE_DIR)/$(TRACE_NAME).log

wire-classes: scripts/wire_classes.tcl
	@mkdir -p $(PROBE_DIR)
	WIRE_RUN=$(abspath $(PROBE_RUN)) WIRE_RECORDED_UM=$(WIRE_RECORDED_UM) \
	  openroad -exit -no_splash scripts/wire_classes.tcl > $(PROBE_DIR)/wire.log 2>&1; \
	  status=$$?; grep -h -e '^wire' -e '^WIRE' $(PROBE_DIR)/wire.log; \
	  [ $$status -eq 0 ] && grep -q '^WIRE DONE' $(PROBE_DIR)/wire.log

memory-inputs: scripts/memory_inputs.tcl scripts/signoff_session.tcl
	@mkdir -p $(PROBE_DIR)
	MEMORY_RUN=$(abspath $(MEMORY_RUN)) MEMORY_ROOT=$(abspath $(TRACE_ROOT)) MEMORY_MODE=func MEMORY_CORNER=FF \
	  openroad -exit -no_splash -threads 4 scripts/memory_inputs.tcl > $(PROBE_DIR)/memory_inputs.log 2>&1; \
	  status=$$?; grep -h -e '^memory' -e '^MEMORY' $(PROBE_DIR)/memory_inputs.log; \
	  [ $$status -eq 0 ] && grep -q '^MEMORY DONE' $(PROBE_DIR)/memory_inputs.log

# WHOLE SIGN-OFF
# Every level from the sources to GDS, the hand-off views from the same final
# databases, the sign-off command on each (the top at four jobs, for memory)
# with the release bars, then the project's own checks, which read the sign-off
# runs' final netlists and parasitics, and the slack between the ratios. The
# views come before the command, whose rebuilt item compares the committed
# views with them. Each step runs even when an earlier one fails, and the target fails if
# any did. A release run compares its figures with runs/signoff.csv and cannot
# write it, so after a change that moves them, make record renews the file from
# the same build. RECORD_CHECKS limits it to some checks, as a comma list, and the top then
# runs at eight jobs, which suits the function checks (bench, coverage, mutants) and not the
# layout checks, whose memory sets the four jobs of a whole run.
.PHONY: signoff record

SIGNOFF_MODE ?= --release

signoff:
	status=0; \
	$(MAKE) final-lane || status=1; \
	$(MAKE) views-lane final-top || status=1; \
	$(MAKE) views || status=1; \
	$(SIGNOFF) run signoff/pktz_lane.toml $(SIGNOFF_MODE) -j 8 || status=1; \
	$(SIGNOFF) run signoff/pktz_top.toml $(SIGNOFF_MODE) -j 4 || status=1; \
	$(MAKE) scan-lane || status=1; \
	$(MAKE) scan-top || status=1; \
	$(MAKE) equiv-lane || status=1; \
	$(MAKE) port-tests || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) ratio-slack || status=1; \
	exit $$status

RECORD_CHECKS ?=

# A whole record run judges the kept views too, so it writes them first.
record: $(if $(RECORD_CHECKS),,views)
	$(SIGNOFF) run signoff/pktz_lane.toml --record -j 8 $(if $(RECORD_CHECKS),--only $(RECORD_CHECKS) --out $(BUILD)/record/pktz_lane)
	$(SIGNOFF) run signoff/pktz_top.toml --record -j $(if $(RECORD_CHECKS),8,4) $(if $(RECORD_CHECKS),--only $(RECORD_CHECKS) --out $(BUILD)/record/pktz_top)

# COMMITTED VIEWS
# The abstract, the timing views and the stand-alone constraints of both levels are kept in
# views/, and the sign-off command's rebuilt item holds them equal to those that make views
# writes in the same run. After a change to a layout, make renew-views RUN=NAME copies them from
# the build once make views has written and checked them, and names the run in views/README.rst.
# Netlists, parasitics and GDS stay in the build.
COMMITTED_VIEWS := $(foreach level,$(VIEW_LEVELS),$(level)/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(level)/$(level)_$(corner).lib $(level)/$(level)_shift_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(level)/$(level)_$(mode)_$(corner).sdc)))

.PHONY: renew-views

renew-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(VIEW_CHECKS)
	@test -n "$(RUN)" || { echo "renew-views: give RUN, the run in runs/runs.csv that built the layouts"; exit 1; }
	rm -rf $(addprefix views/,$(VIEW_LEVELS))
	for view in $(COMMITTED_VIEWS); do \
	  mkdir -p views/$$(dirname $$view) && cp $(VIEWS_DIR)/$$view views/$$view || exit 1; \
	done
	sed -i 's/^\(The files come from run \)``[^`]*``/\1``$(RUN)``/' views/README.rst
	grep -q '^The files come from run ``$(RUN)``' views/README.rst
