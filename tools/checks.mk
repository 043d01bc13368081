# PROJECT CHECKS
# What the sign-off command does not measure. Each check fails when its tool, an input or its
# verdict line is missing.

CHECKS_DIR    := $(BUILD)/checks
CHECK_THREADS := 4

# FOUR-STATE CHECKS
# poppy runs a testbench of the top in four states. Each check may run on an edited RTL copy.
# $(1) check, $(2) its verdict word, $(3) testbench module in tests/, $(4) RTL folder, $(5) the
# log lines to show, as grep options
four_state_dir = $(CHECKS_DIR)/$(1)$(if $(filter-out rtl,$(4)),_copy)

define four_state_check
@test -d $(4)/top || { echo "$(2) FAIL: no RTL in $(4)"; exit 1; }
@mkdir -p $(four_state_dir)
@printf '%s\n' --timescale 1ns/1ps $(wildcard tb/models/*.sv) $(call rtl_files,$(4)) tests/$(3).sv > $(four_state_dir)/files.f
@timeout 600 poppy sim -f $(four_state_dir)/files.f --top $(3) --seed 1 --threads 1 \
  --build-threads $(CHECK_THREADS) --cache $(four_state_dir)/cache > $(four_state_dir)/run.log 2>&1; \
  status=$$?; grep $(5) $(four_state_dir)/run.log; \
  grep -q '^$(2) PASS' $(four_state_dir)/run.log && [ $$status -eq 0 ] && echo "$(2) PASS" || { echo "$(2) FAIL (exit $$status, $(four_state_dir)/run.log)"; exit 1; }
endef

# RESET
# From all registers unknown, through both resets.
XCHECK_RTL ?= rtl

.PHONY: xcheck

xcheck:
	$(call four_state_check,xcheck,XCHECK,pktz_xcheck_tb,$(XCHECK_RTL),-m 10 -e '^ERROR' -e 'samples')

# TRAFFIC
# Traffic, a line reset in mid-traffic and traffic again, with the register files and buffer
# macros unknown at the start. No unknown may reach a deficit, a set state, a grant or an output.
XTRAFFIC_RTL ?= rtl

.PHONY: xtraffic

xtraffic:
	$(call four_state_check,xtraffic,XTRAFFIC,pktz_xtraffic_tb,$(XTRAFFIC_RTL),-e '^ERROR' -e '^line samples' -e '^lane words' -e '^unknown samples')

# FLAT TIMING
# laypnr times the top with every lane's own netlist and parasitics, one mode and corner a
# session. The inputs default to the sign-off runs' final netlists and parasitics; CORNER in a
# parasitics name stands for SS or FF. FLAT_TOP_SPEF=none times the top without parasitics,
# which gives figures but never a pass.
CHECK_LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_DIR          := $(CHECKS_DIR)/flat
FLAT_LANE_RUN     ?= $(BUILD)/signoff/pktz_lane
FLAT_TOP_RUN      ?= $(BUILD)/signoff/pktz_top
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RUN)/layout/final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_LANE_SPEF    ?= $(FLAT_LANE_RUN)/parasitics/CORNER.spef
FLAT_TOP_SPEF     ?= $(FLAT_TOP_RUN)/parasitics/CORNER.spef
FLAT_MODES        := func shift
FLAT_CORNERS      := SS FF

# OpenSTA passes no edge through an ICG whose enable or test enable is held at 1, which would
# leave every register behind the dividers untimed in shift. The copies drop the ICG cells'
# when conditions.
FLAT_SEQ_LIBS := $(foreach corner,$(FLAT_CORNERS),$(foreach vt,RVT LVT SLVT,$(FLAT_DIR)/libs/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
flat_libs = $(filter-out %SEQ_$(1)_$(2)_nldm_220123.lib,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_$(1)_$(2)_nldm_2[12]*.lib*))

$(FLAT_DIR)/libs/%.lib: $(CHECK_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

flat_session_libs = $(foreach vt,RVT LVT SLVT,$(call flat_libs,$(vt),$(1)) $(FLAT_DIR)/libs/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeregfile_128x64.lib $(CHECK_LIB_DIR)/fakeregfile_64x64.lib

# $(1) mode, $(2) corner
define flat_session
log=$(FLAT_DIR)/$(1)_$(2).log; \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_WORK=$(FLAT_DIR)/$(1)_$(2) \
FLAT_LIBS="$(strip $(call flat_session_libs,$(2)))" FLAT_SDC=constraints/pktz_top_$(1).sdc \
TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) LANE_SPEF=$(subst CORNER,$(2),$(FLAT_LANE_SPEF)) \
FLAT_SKEW_PS=$(SKEW_LIMIT_PS) FLAT_LINE_INSERTION_PS=$(LINE_INSERTION_LIMIT_PS) \
FLAT_DIVIDED_INSERTION_PS=$(DIVIDED_INSERTION_LIMIT_PS) FLAT_BOUNDARY_PS=$(BOUNDARY_LIMIT_PS) FLAT_LANE_HOLD_PS=$(BOUNDARY_HOLD_LIMIT_PS) \
timeout 1800 $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $$log 2>&1; \
status=$$?; \
if grep -q '^mode ' $$log; then \
  sed -n '/^mode /,$$p' $$log | grep -v -e '^\[' -e '^read ' -e '^generated-by'; \
else \
  grep -h -e '^FLAT FAIL' -e '^Error' $$log; \
fi; \
grep -q -e '^FLAT FAIL' -e '^FLAT PASS' $$log || echo "FLAT FAIL: $(1) $(2): no verdict (exit $$status, $$log)"; \
grep -q '^FLAT PASS: $(1) $(2)' $$log && [ $$status -eq 0 ] || failed=1; \
echo;
endef

.PHONY: flat-timing

flat-timing: $(FLAT_SEQ_LIBS)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	exit $$failed

# HOLD PATHS BEFORE REPAIR
# Each level's final database with its hold buffers taken out, at the fast corner, one mode a
# session: the worst path and the slack spread of each class of endpoint.
HOLD_PATHS_DIR := $(BUILD)/hold

.PHONY: hold-paths

hold-paths: $(call results_dir,pktz_lane)/6_final.odb $(call results_dir,pktz_top)/6_final.odb $(LANE_VIEWS)/pktz_lane_fast.lib scripts/hold_before_repair.tcl scripts/hold_trace.tcl
	mkdir -p $(HOLD_PATHS_DIR)
	status=0; \
	for level in pktz_lane pktz_top; do \
	  for mode in func shift; do \
	    log=$(HOLD_PATHS_DIR)/$${level}_$${mode}_before_repair.log; \
	    HOLD_DB=$(call results_dir,$$level)/6_final.odb HOLD_SDC=constraints/$${level}_$${mode}.sdc \
	      HOLD_LIBS="$(FAST_LIBS) $$([ $$level = pktz_top ] && echo $(LANE_VIEWS)/pktz_lane_fast.lib)" FLOW_HOME=$(FLOW_HOME) \
	      timeout 900 $(LAYPNR) -exit -no_splash scripts/hold_before_repair.tcl > $$log 2>&1 || status=1; \
	    echo "$$level $$mode:"; grep -e "hold buffers$$" -e 'pins;' -e 'worst slack' $$log || status=1; \
	    grep -q 'worst slack' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# LANE INPUT BUDGETS
# The earliest arrival at each lane input, flat at FF with the hand-off views, against the lanes'
# registers, in each mode. It must stay BUDGET_MARGIN_PS above the minimum input delay that the
# lane's constraints count (input_min).
BUDGET_MARGIN_PS := 10
BUDGET_DIR       := $(CHECKS_DIR)/budget

.PHONY: lane-budget

lane-budget: $(VIEWS_DIR)/pktz_lane/pktz_lane.v $(VIEWS_DIR)/pktz_lane/pktz_lane_fast.spef $(VIEWS_DIR)/pktz_top/pktz_top.v $(VIEWS_DIR)/pktz_top/pktz_top_fast.spef scripts/lane_input_budget.tcl
	@mkdir -p $(BUDGET_DIR); \
	status=0; \
	for mode in func shift; do \
	  log=$(BUDGET_DIR)/$$mode.log; \
	  minimum=$$(sed -n 's/^set input_min \([0-9.]*\)$$/\1/p' constraints/pktz_lane_$$mode.sdc); \
	  BUDGET_MIN_PS=$$minimum BUDGET_MARGIN_PS=$(BUDGET_MARGIN_PS) BUDGET_LIBS="$(FAST_LIBS)" BUDGET_SDC=constraints/pktz_top_$$mode.sdc \
	    TOP_NETLIST=$(VIEWS_DIR)/pktz_top/pktz_top.v LANE_NETLIST=$(VIEWS_DIR)/pktz_lane/pktz_lane.v \
	    TOP_SPEF=$(VIEWS_DIR)/pktz_top/pktz_top_fast.spef LANE_SPEF=$(VIEWS_DIR)/pktz_lane/pktz_lane_fast.spef \
	    timeout 900 $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/lane_input_budget.tcl > $$log 2>&1; \
	  result=$$?; echo "$$mode:"; grep -h -e '^lane ' -e '^BUDGET' $$log; \
	  grep -q '^BUDGET PASS' $$log && [ $$result -eq 0 ] || { echo "BUDGET FAIL: $$mode (exit $$result, $$log)"; status=1; }; \
	done; \
	exit $$status

# HOLD CORRELATION
# Each level's hold slack at FF, one mode a session, as the repair at global route estimated it and
# as extraction of the final layout reads it, with the difference by class of endpoint for the
# endpoints that the repair left under 30 ps.
GAP_DIR := $(BUILD)/hold/gap

.PHONY: hold-gap

hold-gap: $(call results_dir,pktz_lane)/6_final.odb $(call results_dir,pktz_top)/6_final.odb $(LANE_VIEWS)/pktz_lane_fast.lib scripts/hold_gap.tcl scripts/hold_trace.tcl
	@mkdir -p $(GAP_DIR); \
	status=0; \
	for level in pktz_lane pktz_top; do \
	  results=$$([ $$level = pktz_top ] && echo $(call results_dir,pktz_top) || echo $(call results_dir,pktz_lane)); \
	  libs="$(FAST_LIBS) $$([ $$level = pktz_top ] && echo $(LANE_VIEWS)/pktz_lane_fast.lib)"; \
	  for mode in func shift; do \
	    for stage in repair final; do \
	      if [ $$stage = repair ]; then db=$$results/5_1_grt.odb; spef=; else db=$$results/6_final.odb; spef=$$results/6_final.spef; fi; \
	      GAP_STEP=read GAP_DB=$$db GAP_SPEF=$$spef GAP_LIBS="$$libs" GAP_SDC=constraints/$${level}_$${mode}.sdc \
	        GAP_OUT=$(GAP_DIR)/$${level}_$${mode}_$$stage.tsv FLOW_HOME=$(FLOW_HOME) \
	        timeout 1200 $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/hold_gap.tcl > $(GAP_DIR)/$${level}_$${mode}_$$stage.log 2>&1 || status=1; \
	      grep -q '^GAP READ' $(GAP_DIR)/$${level}_$${mode}_$$stage.log || { echo "GAP FAIL: $$level $$mode $$stage, see $(GAP_DIR)"; status=1; }; \
	    done; \
	    echo "$$level $$mode:"; \
	    GAP_STEP=compare GAP_REPAIR=$(GAP_DIR)/$${level}_$${mode}_repair.tsv GAP_FINAL=$(GAP_DIR)/$${level}_$${mode}_final.tsv \
	      tclsh scripts/hold_gap.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# ROUTED HOLD CORRELATION
# Each level's hold slack at FF in both modes, on the database that the routed repair reads and on
# the one that it writes, as the repair extracts and times it, against the sign-off run's slack of
# the same endpoints. The databases are no prerequisites, so that a fresh checkout does not
# rebuild them; the script fails where one is missing. The constraints are read again after the
# extraction, as the repair reads them; CORR_REREAD=0 keeps those of the routing estimate.
CORR_DIR         ?= $(BUILD)/hold/corr
CORR_SIGNOFF_DIR ?= $(BUILD)/signoff
CORR_REREAD      ?= 1

# $(1) level, $(2) database stem
define corr_session
log=$(CORR_DIR)/$(1)_$(2).log; \
CORR_DB=$(2).odb CORR_REREAD=$(CORR_REREAD) CORR_SIGNOFF=$(abspath $(CORR_SIGNOFF_DIR))/$(1) CORR_OUT=$(abspath $(CORR_DIR))/$(1)_$(2).tsv \
  timeout 1200 $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/scripts/hold_correlation.tcl RUN_LOG_NAME_STEM=hold_correlation_$(2)) > $$log 2>&1; \
result=$$?; echo "$(1) $(2):"; grep -h -e '^corr' -e '^CORR' $$log; \
grep -q '^CORR DONE' $$log && [ $$result -eq 0 ] || { echo "CORR FAIL: $(1) $(2) (exit $$result, $$log)"; status=1; }; \
echo;
endef

.PHONY: hold-correlation

hold-correlation: scripts/hold_correlation.tcl scripts/hold_trace.tcl
	@mkdir -p $(CORR_DIR); \
	status=0; \
	$(foreach level,pktz_lane pktz_top,$(foreach stem,5_route 5_4_hold_eco,$(call corr_session,$(level),$(stem)))) \
	exit $$status

# LANE INSERTION
# Each lane clock from the clk_line pin to its registers at SS, as the mean over the registers
# of the midpoint of early and late arrival, on the sign-off run's final netlist and parasitics.
# Each must stay within the lane's share of the insertion budget.
LANE_INSERTION_LIMIT_PS ?= 250
INSERTION_DIR           := $(CHECKS_DIR)/insertion
INSERTION_LANE_RUN      ?= $(FLAT_LANE_RUN)

.PHONY: lane-insertion

lane-insertion: $(filter %_SS_nldm_220123.lib,$(FLAT_SEQ_LIBS)) scripts/lane_insertion.tcl
	@mkdir -p $(INSERTION_DIR); \
	log=$(INSERTION_DIR)/func_SS.log; \
	INSERTION_LIBS="$(strip $(call flat_session_libs,SS))" INSERTION_SDC=constraints/pktz_lane_func.sdc \
	  INSERTION_CLOCKS="clk_line clk_half clk_qtr" INSERTION_LIMIT_PS=$(LANE_INSERTION_LIMIT_PS) \
	  LANE_NETLIST=$(INSERTION_LANE_RUN)/layout/final.v LANE_SPEF=$(INSERTION_LANE_RUN)/parasitics/SS.spef \
	  timeout 900 $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/lane_insertion.tcl > $$log 2>&1; \
	status=$$?; \
	if grep -q '^clock ' $$log; then sed -n '/^clock /,$$p' $$log; else grep -h -e '^INSERTION FAIL' -e '^Error' $$log; fi; \
	grep -q '^INSERTION PASS' $$log && [ $$status -eq 0 ] || { grep -q '^INSERTION' $$log || echo "INSERTION FAIL: no verdict (exit $$status, $$log)"; exit 1; }

# MEMORY CLOCK PINS
# Each memory clock pin's arrival against the registers that feed it, with the read and write
# paths' slack, on the top's final database and the flow's extraction, one corner a session.
MEMORY_DIR := $(BUILD)/hold/memory_clock
memory_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
  $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeregfile_128x64.lib $(CHECK_LIB_DIR)/fakeregfile_64x64.lib \
  $(LANE_VIEWS)/pktz_lane_$(if $(filter SS,$(1)),slow,fast).lib

.PHONY: memory-clock

memory-clock: $(call results_dir,pktz_top)/6_final.odb scripts/memory_clock.tcl
	@mkdir -p $(MEMORY_DIR); \
	status=0; \
	for corner in SS FF; do \
	  libs="$$([ $$corner = SS ] && echo '$(call memory_libs,SS)' || echo '$(call memory_libs,FF)')"; \
	  MEMORY_LIBS="$$libs" MEMORY_LAYOUT=$(call results_dir,pktz_top)/6_final.odb MEMORY_SPEF=$(call results_dir,pktz_top)/6_final.spef \
	    MEMORY_SDC=constraints/pktz_top_func.sdc MEMORY_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    timeout 1200 $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/memory_clock.tcl > $(MEMORY_DIR)/$$corner.log 2>&1 || status=1; \
	  sed -n '/^MEMORY CLOCK/,/^MEMORY DONE/p' $(MEMORY_DIR)/$$corner.log; \
	  grep -q "^MEMORY DONE $$corner" $(MEMORY_DIR)/$$corner.log || { echo "MEMORY FAIL: $$corner, see $(MEMORY_DIR)"; status=1; }; \
	done; \
	exit $$status
