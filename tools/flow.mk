# TOOLS
FLOW_HOME ?= /opt/orfs/flow
GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
EQCHECK   ?= eqcheck
SIGNOFF   ?= signoff
THREADS   := 8

LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
results_dir  = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# ORFS with laypnr as its OpenROAD. The do- steps run without ORFS's own dependency checks, which
# would otherwise redo every stage; the rules below keep the stages in order.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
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

# LANE VIEWS
# From the placed lane until it is routed: an early abstract for the top.
FAST_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_FF_nldm_211120.lib* $(LIB_DIR)/asap7sc7p5t_*_RVT_FF_nldm_22*.lib*) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

TYPICAL_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

lane_view = mkdir -p $(LANE_VIEWS) && PLACED_DB=$(call results_dir,pktz_lane)/3_place.odb \
  VIEW_SDC=constraints/pktz_lane_func.sdc VIEW_STEM=$(LANE_VIEWS)/pktz_lane_$(1) VIEW_LIBS="$(2)" $(3) FLOW_HOME=$(FLOW_HOME) \
  $(LAYPNR) -exit -no_splash flow/lane_views.tcl > $(LANE_VIEWS)/pktz_lane_$(1).log 2>&1 || (tail -20 $(LANE_VIEWS)/pktz_lane_$(1).log; exit 1)

$(LANE_VIEWS)/pktz_lane_slow.lib $(LANE_VIEWS)/pktz_lane.lef &: $(call results_dir,pktz_lane)/3_place.odb flow/lane_views.tcl constraints/pktz_lane_func.sdc
	$(call lane_view,slow,$(SLOW_LIBS),VIEW_LEF=$(LANE_VIEWS)/pktz_lane.lef)

$(LANE_VIEWS)/pktz_lane_typical.lib: $(call results_dir,pktz_lane)/3_place.odb flow/lane_views.tcl constraints/pktz_lane_func.sdc
	$(call lane_view,typical,$(TYPICAL_LIBS))

$(LANE_VIEWS)/pktz_lane_fast.lib: $(call results_dir,pktz_lane)/3_place.odb flow/lane_views.tcl constraints/pktz_lane_func.sdc
	$(call lane_view,fast,$(FAST_LIBS))

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder: it runs in the build
# folder's real path, with its inputs one folder below. The scan outputs leave both designs, and
# scan_en is held at 0.
EQCHECK_DIR = $(realpath $(BUILD))/pktz_lane/eqcheck

.PHONY: equiv-lane

equiv-lane: $(BUILD)/pktz_lane/pktz_lane_place.def tools/pktz_lane.eqcheck.yaml tools/drop_ports.py
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in/libs
	for lib in $(filter $(LIB_DIR)/asap7sc7p5t_%,$(SLOW_LIBS)); do \
	  case $$lib in *.gz) gunzip -c $$lib ;; *) cat $$lib ;; esac > $(EQCHECK_DIR)/in/libs/$$(basename $$lib .gz); \
	done
	$(GATESYN) ref --top pktz_lane $(addprefix --lib ,$(filter $(LIB_DIR)/asap7sc7p5t_%,$(SLOW_LIBS))) --remove-port scan_out --ignore-assertions \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(call design_files,pktz_lane) > $(EQCHECK_DIR)/ref.log 2>&1 || (tail -20 $(EQCHECK_DIR)/ref.log; exit 1)
	python3 tools/drop_ports.py $(BUILD)/pktz_lane/pktz_lane_place.v $(EQCHECK_DIR)/in/net.v scan_out
	cp -r $(BUILD)/pktz_lane/synth/stages $(EQCHECK_DIR)/in/stages
	cp tools/pktz_lane.eqcheck.yaml $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -30 run.log; exit 1)
	tail -5 $(EQCHECK_DIR)/run.log

# SIGN-OFF
signoff_run = $(SIGNOFF) run signoff/$(1).toml $(2)
