# HAND-OFF VIEWS
# Each level's GDS, abstract, timing views at three corners, netlist, parasitics and stand-alone
# constraints, from its routed database as it stands. These rules never rerun the flow, which
# would restart at synthesis after any source change: make final-lane final-top builds the
# databases. laypnr runs every timing session, one corner a session.

VIEWS_DIR         := $(BUILD)/views
VIEW_WORK         := $(VIEWS_DIR)/work
VIEW_LEVELS       := pktz_lane pktz_top
VIEW_MODES        := func shift
VIEW_CORNERS      := slow typical fast
VIEW_THREADS      := 4
VIEW_TOLERANCE_PS := 1
VIEW_SDC_DIR      ?= constraints
VIEW_LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM

kit_corner  = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
view_db     = $(call results_dir,$(1))/6_final.odb

# LIBRARIES
# The RVT cells that synthesis maps to, and the memories. The clock gate's Liberty loses its
# when condition, as sign-off reads it: that condition stops every edge through a gate whose
# enable or test enable is held at 1, which in shift is every gate.
VIEW_MEMORY_LIBS := $(addprefix $(VIEW_LIB_DIR)/,fakeram_256x128.lib fakeregfile_128x64.lib fakeregfile_64x64.lib)
view_seq_libs = $(VIEW_WORK)/libs/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
view_libs = $(filter-out %SEQ_RVT_$(1)_nldm_220123.lib,$(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_*_RVT_$(1)_nldm_2[12]*.lib*)) \
  $(call view_seq_libs,$(1)) $(VIEW_MEMORY_LIBS)

# TIMING VIEW NAMES
# A functional view is LEVEL_CORNER.lib and a shift view LEVEL_shift_CORNER.lib. The top's session
# of a mode reads the lane's view of that mode. $(1) level, $(2) corner, $(3) mode
view_stem = $(VIEWS_DIR)/$(1)/$(1)_$(if $(filter shift,$(3)),shift_)$(2)
lane_view_lib = $(if $(filter pktz_top,$(1)),$(call view_stem,pktz_lane,$(2),$(3)).lib)

$(VIEW_WORK)/libs/%.lib: $(VIEW_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# $(1) level, $(2) corner, $(3) mode, $(4) more settings for the session
# The router's version line goes from the top of each Liberty view and the LEF, so that the views
# kept in the repository name no tool and stay equal across its releases.
view_log = $(VIEW_WORK)/$(notdir $(call view_stem,$(1),$(2),$(3)))_lib.log
view_session = mkdir -p $(VIEWS_DIR)/$(1) $(VIEW_WORK) && \
  VIEW_DB=$(call view_db,$(1)) VIEW_SDC=$(VIEW_SDC_DIR)/$(1)_$(3).sdc VIEW_STEM=$(call view_stem,$(1),$(2),$(3)) \
  VIEW_WORK=$(VIEW_WORK) VIEW_LIBS="$(strip $(call view_libs,$(call kit_corner,$(2))) $(call lane_view_lib,$(1),$(2),$(3)))" \
  $(4) FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -no_splash -threads $(VIEW_THREADS) flow/write_views.tcl \
  > $(call view_log,$(1),$(2),$(3)) 2>&1 && grep -q '^VIEWS DONE' $(call view_log,$(1),$(2),$(3)) \
  && sed -i '1{/generated-by: laypnr/d}' $(call view_stem,$(1),$(2),$(3)).lib $(if $(findstring VIEW_LEF,$(4)),$(VIEWS_DIR)/$(1)/$(1).lef) \
  && grep -h '^worst slack' $(call view_log,$(1),$(2),$(3)) || { tail -20 $(call view_log,$(1),$(2),$(3)); exit 1; }

# STAND-ALONE CONSTRAINTS
# The constraints resolved to numbers, one file a mode and corner: each clock's arrival at the
# register that the helper picks, measured at that corner, then the written file timed against
# the original there. One file for all corners would either be wrong away from its corner or,
# with -max and -min taken at different corners, set -min above -max where a budget is short.
# $(1) level, $(2) kit corner, $(3) mode
define handoff_session
HANDOFF_LIBS="$(strip $(call view_libs,$(2)) $(call lane_view_lib,$(1),$(call view_corner,$(2)),$(3)))" \
  HANDOFF_DB=$(call view_db,$(1)) HANDOFF_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(call view_corner,$(2)).spef \
  $(LAYPNR) -exit -no_splash -threads $(VIEW_THREADS) scripts/standalone_sdc.tcl
endef

# LEVEL RULES
# $(1) level
define view_rules

$(VIEWS_DIR)/$(1)/$(1)_slow.lib $(VIEWS_DIR)/$(1)/$(1)_slow.spef $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_pins.tsv &: \
    $(call view_db,$(1)) flow/write_views.tcl $(VIEW_SDC_DIR)/$(1)_func.sdc $(call view_seq_libs,SS) $(call lane_view_lib,$(1),slow,func)
	@$(call view_session,$(1),slow,func,VIEW_LEF=$(VIEWS_DIR)/$(1)/$(1).lef VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEW_PINS=$(VIEWS_DIR)/$(1)/$(1)_pins.tsv)

$(VIEWS_DIR)/$(1)/$(1)_typical.lib $(VIEWS_DIR)/$(1)/$(1)_typical.spef &: \
    $(call view_db,$(1)) flow/write_views.tcl $(VIEW_SDC_DIR)/$(1)_func.sdc $(call view_seq_libs,TT) $(call lane_view_lib,$(1),typical,func)
	@$(call view_session,$(1),typical,func,)

$(VIEWS_DIR)/$(1)/$(1)_fast.lib $(VIEWS_DIR)/$(1)/$(1)_fast.spef &: \
    $(call view_db,$(1)) flow/write_views.tcl $(VIEW_SDC_DIR)/$(1)_func.sdc $(call view_seq_libs,FF) $(call lane_view_lib,$(1),fast,func)
	@$(call view_session,$(1),fast,func,)

# The GDS is the flow's own, written beside the database; the top's holds the lanes.
$(VIEWS_DIR)/$(1)/$(1).gds: $(call view_db,$(1))
	@mkdir -p $(VIEWS_DIR)/$(1)
	test -s $(call results_dir,$(1))/6_final.gds
	cp $(call results_dir,$(1))/6_final.gds $$@

endef

# SHIFT VIEWS
# The shift constraints keep the scan arcs (scan_in, scan_en, scan_out against scan_clk), which
# the functional case analysis removes. Each reads the functional session's parasitics of its
# corner. $(1) level, $(2) corner
define shift_view_rules

$(call view_stem,$(1),$(2),shift).lib: $(call view_db,$(1)) $(VIEWS_DIR)/$(1)/$(1)_$(2).spef flow/write_views.tcl $(VIEW_SDC_DIR)/$(1)_shift.sdc \
    $(call view_seq_libs,$(call kit_corner,$(2))) $(call lane_view_lib,$(1),$(2),shift)
	@$(call view_session,$(1),$(2),shift,VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef)

endef

# MODE RULES
# $(1) level, $(2) mode, $(3) corner. The written file must read without a message that the
# original did not give, and give the original's port slacks.
define handoff_rules

$(VIEW_WORK)/$(1)_$(2)_$(3).record: $(call view_db,$(1)) $(VIEWS_DIR)/$(1)/$(1)_$(3).spef $(VIEW_SDC_DIR)/$(1)_$(2).sdc scripts/standalone_sdc.tcl \
    $(call view_seq_libs,$(call kit_corner,$(3))) $(call lane_view_lib,$(1),$(3),$(2))
	@HANDOFF_STEP=measure HANDOFF_SDC=$(VIEW_SDC_DIR)/$(1)_$(2).sdc HANDOFF_CORNER=$(call kit_corner,$(3)) HANDOFF_RECORD=$$@ \
	  $(call handoff_session,$(1),$(call kit_corner,$(3)),$(2)) > $(VIEW_WORK)/$(1)_$(2)_$(3).log 2>&1 \
	  && grep -h -e '^arrival' -e '^HANDOFF' $(VIEW_WORK)/$(1)_$(2)_$(3).log || { tail -20 $(VIEW_WORK)/$(1)_$(2)_$(3).log; rm -f $$@; exit 1; }

$(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(VIEW_WORK)/$(1)_$(2)_$(3).record $(VIEW_SDC_DIR)/$(1)_$(2).sdc scripts/standalone_sdc.tcl
	@HANDOFF_STEP=write HANDOFF_SDC=$(VIEW_SDC_DIR)/$(1)_$(2).sdc HANDOFF_RECORD=$(VIEW_WORK)/$(1)_$(2)_$(3).record \
	  HANDOFF_ORIGIN=$(call view_db,$(1)) HANDOFF_OUT=$$@ tclsh scripts/standalone_sdc.tcl || { rm -f $$@; exit 1; }

$(VIEW_WORK)/$(1)_$(2)_$(3).checked: $(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).sdc $(VIEW_WORK)/$(1)_$(2)_$(3).record
	@HANDOFF_STEP=verify HANDOFF_SDC=$$< HANDOFF_RECORD=$(VIEW_WORK)/$(1)_$(2)_$(3).record HANDOFF_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
	  $(call handoff_session,$(1),$(call kit_corner,$(3)),$(2)) > $(VIEW_WORK)/$(1)_$(2)_$(3)_check.log 2>&1; \
	status=$$$$?; \
	grep -h -e '^corner' -e '^input' -e '^output' -e '^port' -e '^HANDOFF' $(VIEW_WORK)/$(1)_$(2)_$(3)_check.log; \
	grep -h -e '^\[WARNING' -e '^\[ERROR' -e '^Error' $(VIEW_WORK)/$(1)_$(2)_$(3).log | sort -u > $(VIEW_WORK)/$(1)_$(2)_$(3)_original.msg; \
	grep -h -e '^\[WARNING' -e '^\[ERROR' -e '^Error' $(VIEW_WORK)/$(1)_$(2)_$(3)_check.log | sort -u \
	  | comm -23 - $(VIEW_WORK)/$(1)_$(2)_$(3)_original.msg > $(VIEW_WORK)/$(1)_$(2)_$(3)_new.msg; \
	if [ -s $(VIEW_WORK)/$(1)_$(2)_$(3)_new.msg ]; then \
	  echo "HANDOFF FAIL: $$< gives messages that the original did not:"; cat $(VIEW_WORK)/$(1)_$(2)_$(3)_new.msg; status=1; \
	fi; \
	[ $$$$status -eq 0 ] && grep -q '^HANDOFF PASS' $(VIEW_WORK)/$(1)_$(2)_$(3)_check.log && touch $$@

endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call shift_view_rules,$(level),$(corner)))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_rules,$(level),$(mode),$(corner))))))

VIEW_PRODUCTS := $(foreach level,$(VIEW_LEVELS),$(VIEWS_DIR)/$(level)/$(level).gds $(VIEWS_DIR)/$(level)/$(level).lef \
  $(VIEWS_DIR)/$(level)/$(level).v $(VIEWS_DIR)/$(level)/$(level)_pins.tsv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(level)/$(level)_$(corner).lib $(VIEWS_DIR)/$(level)/$(level)_shift_$(corner).lib \
    $(VIEWS_DIR)/$(level)/$(level)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))
VIEW_CHECKS := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(level)_$(mode)_$(corner).checked)))

.PHONY: views ratio-slack

views: $(VIEW_PRODUCTS) $(VIEW_CHECKS)

# SLACK BETWEEN THE RATIOS
# Each mode and corner at three levels: the lane alone, the top with the lanes by their timing
# views, and flat with each lane's netlist and parasitics. The sessions read the views, or those
# in RATIO_VIEWS, and the committed constraints; the table goes to ratio_slack.rst.
RATIO_VIEWS   ?= $(VIEWS_DIR)
RATIO_DIR     := $(VIEWS_DIR)/ratio
RATIO_LEVELS  := pktz_lane pktz_top flat
RATIO_CORNERS := SS TT FF
ratio_sdc = $(VIEW_SDC_DIR)/$(if $(filter pktz_lane,$(1)),pktz_lane,pktz_top)_$(2).sdc

# $(1) level, $(2) mode, $(3) kit corner
define ratio_session
log=$(RATIO_DIR)/$(1)_$(2)_$(3).log; \
RATIO_STEP=session RATIO_LEVEL=$(1) RATIO_MODE=$(2) RATIO_CORNER=$(3) RATIO_SDC=$(call ratio_sdc,$(1),$(2)) \
RATIO_LIBS="$(strip $(call view_libs,$(3)))" RATIO_OUT=$(RATIO_DIR)/$(1)_$(2)_$(3).tsv \
RATIO_LANE_LIB=$(RATIO_VIEWS)/pktz_lane/pktz_lane_$(call view_corner,$(3)).lib \
RATIO_LANE_NETLIST=$(RATIO_VIEWS)/pktz_lane/pktz_lane.v RATIO_LANE_SPEF=$(RATIO_VIEWS)/pktz_lane/pktz_lane_$(call view_corner,$(3)).spef \
RATIO_TOP_NETLIST=$(RATIO_VIEWS)/pktz_top/pktz_top.v RATIO_TOP_SPEF=$(RATIO_VIEWS)/pktz_top/pktz_top_$(call view_corner,$(3)).spef \
timeout 1800 $(LAYPNR) -exit -no_splash -threads $(VIEW_THREADS) scripts/ratio_slack.tcl > $$log 2>&1 || failed=1; \
grep -h -e '^level' -e '^pair' -e '^RATIO' -e '^Error' $$log; \
grep -q '^RATIO DONE' $$log || { echo "RATIO FAIL: $(1) $(2) $(3), see $$log"; failed=1; }; \
echo;
endef

ratio-slack: $(call view_seq_libs,SS) $(call view_seq_libs,TT) $(call view_seq_libs,FF)
	@rm -rf $(RATIO_DIR) $(VIEWS_DIR)/ratio_slack.rst && mkdir -p $(RATIO_DIR); \
	failed=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(RATIO_CORNERS),$(foreach level,$(RATIO_LEVELS),$(call ratio_session,$(level),$(mode),$(corner))))) \
	RATIO_STEP=table RATIO_OUT=$(VIEWS_DIR)/ratio_slack.rst \
	RATIO_RESULTS="$(foreach mode,$(VIEW_MODES),$(foreach corner,$(RATIO_CORNERS),$(foreach level,$(RATIO_LEVELS),$(RATIO_DIR)/$(level)_$(mode)_$(corner).tsv)))" \
	tclsh scripts/ratio_slack.tcl || failed=1; \
	exit $$failed
