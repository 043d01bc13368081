export DESIGN_NAME = pktz_lane
export PLATFORM    = asap7
export SDC_FILE    = $(DESIGN_DIR)/../constraints/pktz_lane_func.sdc

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# Outline from synthesis: 1,404 um2 of cells with scan flops and taps, at 62% of a 95.31 x 23.76
# um core (88 rows), 4:1. To be fixed at RTL freeze.
export DIE_AREA  = 0 0 97.470 25.920
export CORE_AREA = 1.080 1.080 96.390 24.840
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export PDN_TCL            = $(DESIGN_DIR)/lane_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT
export PLACE_DENSITY          = 0.68
export PRE_IO_PLACEMENT_TCL   = $(DESIGN_DIR)/lane_pins.tcl
export PRE_GLOBAL_PLACE_TCL   = $(DESIGN_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# CLOCK TREE, ROUTING, FILL
# In a file of their own, so that a change there restarts the flow at the clock tree.
include $(dir $(DESIGN_CONFIG))pktz_lane_route.mk
