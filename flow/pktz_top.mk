export DESIGN_NAME = pktz_top
export PLATFORM    = asap7
export SDC_FILE    = $(DESIGN_DIR)/../constraints/pktz_top_func.sdc

# MACROS
# The lane's views come from its own run; the memories' from the platform.
LANE_VIEWS = $(DESIGN_DIR)/../build/pktz_lane/views
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(LANE_VIEWS)/pktz_lane.lef

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/pktz_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/pktz_lane_fast.lib

# FLOORPLAN
# Height from the buffer's macro columns, width from the lane column, the two macro columns,
# their channel, the staging strip and the ingress.
export DIE_AREA  = 0 0 210.060 370.440
export CORE_AREA = 2.160 2.160 207.900 368.280
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/top_floorplan.tcl
# Rows are cut 2.16 um beside each macro and 5.13 um above and below it, which also clears the
# channels between lanes.
export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 5.13
export PDN_TCL             = $(DESIGN_DIR)/top_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PLACE_DENSITY          = 0.62
export PRE_IO_PLACEMENT_TCL   = $(DESIGN_DIR)/top_pins.tcl
export PRE_GLOBAL_PLACE_TCL   = $(DESIGN_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# CLOCK TREE, ROUTING, GDS
# In a file of their own, so that a change there restarts the flow at the clock tree.
LANE_GDS ?= $(DESIGN_DIR)/../build/pktz_lane/pktz_lane.gds
include $(dir $(DESIGN_CONFIG))pktz_top_route.mk
