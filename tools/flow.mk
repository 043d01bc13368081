# TOOLS
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
EQCHECK   ?= eqcheck
SIGNOFF   ?= signoff
THREADS   := 8

LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Every RTL file of both levels under folder $(1), the package first, for the simulators.
rtl_files = $(1)/common/pktz_pkg.sv $(filter-out %/pktz_pkg.sv,$(wildcard $(1)/common/*.sv)) \
  $(wildcard $(1)/lane/*.sv) $(wildcard $(1)/top/*.sv)

# A level's folder is build/LEVEL unless WORK_LEVEL names another, as for a trial on a copy.
level_dir    = $(or $(WORK_$(1)),$(BUILD)/$(1))
results_dir  = $(call level_dir,$(1))/orfs/results/asap7/$(1)/base

# ORFS with laypnr as its OpenROAD. The do- steps run without ORFS's own dependency checks, which
# would otherwise redo every stage; the rules below keep the stages in order.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
  WORK_HOME=$(abspath $(call level_dir,$(1))/orfs) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  $(2)

# LEVEL RULES
# $(1) level, $(2) module left as a black box, $(3) its timing view
define level_rules

# SYNTHESIS
$(BUILD)/$(1)/synth/$(1).v: designs/$(1).json constraints/$(1)_func.sdc tools/synth.tcl $(call design_files,$(1)) $(3)
	mkdir -p $(BUILD)/$(1)/synth
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json > $(BUILD)/$(1)/synth/files.f
	$(GATESYN) tools/synth.tcl $(1) $(BUILD)/$(1)/synth/files.f constraints/$(1)_func.sdc $(BUILD)/$(1)/synth $(2) $(3) > $(BUILD)/$(1)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1)
	grep FLOW-040 $(BUILD)/$(1)/synth/synth.log

# NETLIST INTO THE DATABASE
$(call results_dir,$(1))/1_synth.odb: $(BUILD)/$(1)/synth/$(1).v constraints/$(1)_func.sdc
	mkdir -p $(call results_dir,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call results_dir,$(1))/1_2_yosys.v
	cp constraints/$(1)_func.sdc $(call results_dir,$(1))/1_2_yosys.sdc
	$(call orfs,$(1),do-1_synth)

# FLOORPLAN, MACROS, TAPS, GRID
$(call results_dir,$(1))/2_floorplan.odb: $(call results_dir,$(1))/1_synth.odb flow/$(1).mk $(FLOORPLAN_SCRIPTS_$(1))
	$(call orfs,$(1),do-floorplan)

# GLOBAL PLACEMENT, PINS, SCAN CHAINS, RESIZING, DETAILED PLACEMENT
$(call results_dir,$(1))/3_place.odb: $(call results_dir,$(1))/2_floorplan.odb $(PLACE_SCRIPTS_$(1))
	$(call orfs,$(1),do-place)

# CHECKS, AND DEF AND NETLIST FOR SIGN-OFF
# OpenROAD can't read laypnr's database, so the placed design leaves as DEF.
$(BUILD)/$(1)/$(1)_place.def: $(call results_dir,$(1))/3_place.odb flow/place_checks.tcl constraints/$(1)_func.sdc $(3)
	PLACED_DB=$(call results_dir,$(1))/3_place.odb VIEW_STEM=$(BUILD)/$(1)/$(1)_place \
	CHECK_LIBS="$(SLOW_LIBS) $(3)" CHECK_SDC=constraints/$(1)_func.sdc FLOW_HOME=$(FLOW_HOME) \
	$(LAYPNR) -exit -no_splash flow/place_checks.tcl > $(BUILD)/$(1)/place_checks.log 2>&1 || (tail -40 $(BUILD)/$(1)/place_checks.log; exit 1)

endef

# TREE BUILDER ARGUMENTS
# The lane's tree is built by flow/lane_clock_tree.tcl, which laypnr's builder keeps as it stands
# (-keep_tree) and only propagates. At the top the builder bounds its skew, which it would
# otherwise spend on timing, and clones no clock gate, since it would copy the scan clock muxes
# that flow/top_clock_tree.tcl builds the structure around.
CTS_ARGS_pktz_lane := -keep_tree -apply_ndr none
CTS_ARGS_pktz_top  := -max_skew 30 -no_gate_clones

# HOLD REPAIR ARGUMENTS
# The repair on extracted routes pads only the endpoints under its margin and moves no standing
# cell. Without -hold_missed_only laypnr also pads endpoints that meet the margin narrowly: on one
# lane database it added 114 buffers for the 3 endpoints under 8 ps, and 3 with the option.
HOLD_ECO_ARGS := -hold_missed_only -skip_cell_moves

# ROUTE RULES
# $(1) level. Each stage starts from the database that the stage before it saved, and a change
# to the level's route settings starts again at the clock tree.
define route_rules

# CLOCK TREE AND ITS REPAIR
$(call results_dir,$(1))/4_cts.odb: $(call results_dir,$(1))/3_place.odb flow/$(1)_route.mk tools/flow.mk $(CTS_SCRIPTS_$(1))
	$(call orfs,$(1),do-cts CTS_ARGS="$(CTS_ARGS_$(1))")

# GLOBAL ROUTE AND ITS REPAIR
$(call results_dir,$(1))/5_1_grt.odb: $(call results_dir,$(1))/4_cts.odb $(GRT_SCRIPTS_$(1))
	$(call orfs,$(1),do-5_1_grt)

# DETAILED ROUTE, ANTENNAS, FILLER CELLS
$(call results_dir,$(1))/5_route.odb: $(call results_dir,$(1))/5_1_grt.odb $(ROUTE_SCRIPTS_$(1))
	$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# HOLD REPAIR ON THE EXTRACTED ROUTES
# Its database keeps its own name, so that finishing can start again from it.
$(call results_dir,$(1))/5_4_hold_eco.odb: $(call results_dir,$(1))/5_route.odb flow/hold_eco.tcl flow/shift_mode.tcl $(ECO_SCRIPTS_$(1))
	$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_hold_eco HOLD_ECO_ARGS="$(HOLD_ECO_ARGS)")

# FINAL DATABASE, DEF, NETLIST, PARASITICS AND GDS
# Finishing reads the repaired database as its filled one (6_1_fill), in place of the copy of the
# routed database that the fill step makes when metal fill is off. The DEF is written before
# extraction, which drops the router's patches.
$(call results_dir,$(1))/6_final.gds: $(call results_dir,$(1))/5_4_hold_eco.odb
	cp $(call results_dir,$(1))/5_4_hold_eco.odb $(call results_dir,$(1))/6_1_fill.odb
	$(call orfs,$(1),do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed)
	$(call orfs,$(1),do-gds)

# The final database comes with the GDS. Its date follows the GDS, so that the views that read it
# come after the GDS and are not made again.
$(call results_dir,$(1))/6_final.odb: $(call results_dir,$(1))/6_final.gds
	test -s $$@ && touch $$@

$(BUILD)/$(1)/$(1)_final.def $(BUILD)/$(1)/$(1)_final.v $(BUILD)/$(1)/$(1).gds &: $(call results_dir,$(1))/6_final.gds
	cp $(call results_dir,$(1))/6_final.def $(BUILD)/$(1)/$(1)_final.def
	cp $(call results_dir,$(1))/6_final.v $(BUILD)/$(1)/$(1)_final.v
	cp $(call results_dir,$(1))/6_final.gds $(BUILD)/$(1)/$(1).gds

endef

# LANE VIEWS
# From the routed lane, each corner in a session of its own.
FAST_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_FF_nldm_211120.lib* $(LIB_DIR)/asap7sc7p5t_*_RVT_FF_nldm_22*.lib*) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

TYPICAL_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

LANE_ROUTED_DB = $(call results_dir,pktz_lane)/6_final.odb

lane_view = mkdir -p $(LANE_VIEWS) && VIEW_DB=$(LANE_ROUTED_DB) \
  VIEW_SDC=constraints/pktz_lane_func.sdc VIEW_STEM=$(LANE_VIEWS)/pktz_lane_$(1) VIEW_LIBS="$(2)" $(3) FLOW_HOME=$(FLOW_HOME) \
  $(LAYPNR) -exit -no_splash flow/lane_views.tcl > $(LANE_VIEWS)/pktz_lane_$(1).log 2>&1 || (tail -20 $(LANE_VIEWS)/pktz_lane_$(1).log; exit 1)

$(LANE_VIEWS)/pktz_lane_slow.lib $(LANE_VIEWS)/pktz_lane.lef &: $(call results_dir,pktz_lane)/6_final.gds flow/lane_views.tcl constraints/pktz_lane_func.sdc
	$(call lane_view,slow,$(SLOW_LIBS),VIEW_LEF=$(LANE_VIEWS)/pktz_lane.lef)

$(LANE_VIEWS)/pktz_lane_typical.lib: $(call results_dir,pktz_lane)/6_final.gds flow/lane_views.tcl constraints/pktz_lane_func.sdc
	$(call lane_view,typical,$(TYPICAL_LIBS))

$(LANE_VIEWS)/pktz_lane_fast.lib: $(call results_dir,pktz_lane)/6_final.gds flow/lane_views.tcl constraints/pktz_lane_func.sdc
	$(call lane_view,fast,$(FAST_LIBS))

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder: it runs in the build
# folder's real path, with its inputs one folder below. The scan outputs leave both designs, and
# scan_en is held at 0. The netlist is the lane's final one once it exists, after the chains'
# reorder and the repairs on the routes, and the placed one before.
EQCHECK_DIR    = $(realpath $(BUILD))/pktz_lane/eqcheck
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/pktz_lane/pktz_lane_final.v) $(BUILD)/pktz_lane/pktz_lane_place.v)

.PHONY: equiv-lane

equiv-lane: $(BUILD)/pktz_lane/pktz_lane_place.def $(EQUIV_NETLIST) tools/pktz_lane.eqcheck.yaml tools/drop_ports.py
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in/libs
	for lib in $(filter $(LIB_DIR)/asap7sc7p5t_%,$(SLOW_LIBS)); do \
	  case $$lib in *.gz) gunzip -c $$lib ;; *) cat $$lib ;; esac > $(EQCHECK_DIR)/in/libs/$$(basename $$lib .gz); \
	done
	$(GATESYN) ref --top pktz_lane $(addprefix --lib ,$(filter $(LIB_DIR)/asap7sc7p5t_%,$(SLOW_LIBS))) --remove-port scan_out --ignore-assertions \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(call design_files,pktz_lane) > $(EQCHECK_DIR)/ref.log 2>&1 || (tail -20 $(EQCHECK_DIR)/ref.log; exit 1)
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQCHECK_DIR)/in/net.v scan_out
	cp -r $(BUILD)/pktz_lane/synth/stages $(EQCHECK_DIR)/in/stages
	cp tools/pktz_lane.eqcheck.yaml $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -30 run.log; exit 1)
	echo "equiv-lane: $(EQUIV_NETLIST)"
	tail -5 $(EQCHECK_DIR)/run.log

# SIGN-OFF
signoff_run = $(SIGNOFF) run signoff/$(1).toml $(2)

# SCAN SHIFT SIMULATION
# The final lane netlist with cell models that Yosys writes from the slow Liberty (flops with
# nonblocking updates, so a clock tree of zero-delay buffers shifts without races) and the bench's
# model of the clock gate, which Liberty leaves out. SCAN_NETLIST may name an edited copy.
SCAN_DIR     = $(BUILD)/pktz_lane/scan
SCAN_NETLIST ?= $(BUILD)/pktz_lane/pktz_lane_final.v
SCAN_CELL_LIBS := $(filter $(LIB_DIR)/asap7sc7p5t_%,$(SLOW_LIBS))

$(BUILD)/%/scan/cells.v: $(SCAN_CELL_LIBS)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SCAN_CELL_LIBS); write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || (tail -20 $(@D)/cells.log; exit 1)

.PHONY: scan-lane

scan-lane: $(SCAN_DIR)/cells.v $(SCAN_NETLIST) scripts/scan_shift.sv
	printf '%s\n' --timescale 1ns/1ps rtl/common/pktz_pkg.sv $(SCAN_DIR)/cells.v $(wildcard tb/models/ICG*.sv) \
	  $(SCAN_NETLIST) scripts/scan_shift.sv > $(SCAN_DIR)/files.f
	poppy sim -f $(SCAN_DIR)/files.f --top scan_shift --seed 1 --threads 1 --build-threads $(THREADS) \
	  --cache $(SCAN_DIR)/cache +scan_flops=$$(grep -c '^ *SDFH' $(SCAN_NETLIST)) > $(SCAN_DIR)/run.log 2>&1; \
	  status=$$?; grep -e '^chain' -e '^chains' -e 'SCAN' $(SCAN_DIR)/run.log; \
	  grep -q '^SCAN PASS' $(SCAN_DIR)/run.log && [ $$status -eq 0 ]

# The final top netlist with the final lane netlist under its eight lane instances, the same cell
# models and the macro models. Every chain of both levels reaches the top's ports, so the expected
# count is the top's scan flops and those of each lane instance. SCAN_TOP_NETLIST and
# SCAN_TOP_LANE_NETLIST may name edited copies. A run past 30 minutes is stopped and fails.
SCAN_TOP_DIR          = $(BUILD)/pktz_top/scan
SCAN_TOP_NETLIST      ?= $(BUILD)/pktz_top/pktz_top_final.v
SCAN_TOP_LANE_NETLIST ?= $(BUILD)/pktz_lane/pktz_lane_final.v
SCAN_TOP_MODELS       := $(wildcard tb/models/ICG*.sv tb/models/fake*.sv)

.PHONY: scan-top

scan-top: $(SCAN_TOP_DIR)/cells.v $(SCAN_TOP_NETLIST) $(SCAN_TOP_LANE_NETLIST) scripts/scan_shift_top.sv
	printf '%s\n' --timescale 1ns/1ps rtl/common/pktz_pkg.sv $(SCAN_TOP_DIR)/cells.v $(SCAN_TOP_MODELS) \
	  $(SCAN_TOP_LANE_NETLIST) $(SCAN_TOP_NETLIST) scripts/scan_shift_top.sv > $(SCAN_TOP_DIR)/files.f
	top_flops=$$(grep -c '^ *SDFH' $(SCAN_TOP_NETLIST)); \
	  lane_flops=$$(grep -c '^ *SDFH' $(SCAN_TOP_LANE_NETLIST)); \
	  lanes=$$(grep -c '^ *pktz_lane ' $(SCAN_TOP_NETLIST)); \
	  start=$$(date +%s); \
	  timeout 1800 poppy sim -f $(SCAN_TOP_DIR)/files.f --top scan_shift_top --seed 1 --threads 1 --build-threads $(THREADS) \
	    --cache $(SCAN_TOP_DIR)/cache +scan_flops=$$((top_flops + lanes * lane_flops)) > $(SCAN_TOP_DIR)/run.log 2>&1; \
	  status=$$?; grep -e '^chain' -e '^chains' -e 'SCAN' $(SCAN_TOP_DIR)/run.log; \
	  echo "scan-top: $$top_flops top flops, $$lanes lanes of $$lane_flops, $$(( $$(date +%s) - start )) s"; \
	  grep -q '^SCAN PASS' $(SCAN_TOP_DIR)/run.log && [ $$status -eq 0 ]

# SUPPLY FEED POINTS
# The crossings of the chip's M8 straps with the top's M7 straps, from the top's floorplan, in the
# form of the sign-off configuration's [power] sources. The target fails when the configuration
# lists other points.
FEED_POINTS := $(BUILD)/pktz_top/feed_points.toml

.PHONY: feed-points

feed-points: $(call results_dir,pktz_top)/2_floorplan.odb scripts/feed_points.tcl
	FEED_DB=$< FEED_OUT=$(FEED_POINTS) $(LAYPNR) -exit -no_splash scripts/feed_points.tcl > $(BUILD)/pktz_top/feed_points.log 2>&1 || (tail -5 $(BUILD)/pktz_top/feed_points.log; exit 1)
	grep -e straps $(BUILD)/pktz_top/feed_points.log
	sed -n '/^sources.VDD = \[/,/^sources.VSS/{/^sources.VSS/!p}; /^sources.VSS = \[/,/^\]/p' signoff/pktz_top.toml | diff -q - $(FEED_POINTS) > /dev/null \
	  || { echo "FEED FAIL: signoff/pktz_top.toml lists other feed points than $(FEED_POINTS)"; exit 1; }
	@echo "FEED PASS"
