# CLOCK TREE
# One tree from the scan clock mux at the clk_line root; the divider gates sit on it, so clk_half
# and clk_qtr are its branches and one balance serves all three clocks. The tree is built for
# skew alone, without looking at the data paths, because the lane's port registers must stay
# within 25 ps of the top's at FF.
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts_setup.tcl
export PORT_BUFFERS           = clk_line scan_clk scan_en scan_in*
export CTS_ARGS               = -max_skew 20 -no_timing
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_repair.tcl
export POST_CTS_SDC           = $(SDC_FILE)

# TIMING REPAIR
# Both corners and both modes repair: shift adds the scan ports and the scan enable. Hold keeps
# 10 ps in hand for flat timing at the top, which reads hold inside a block about 5 ps worse.
export SHIFT_SDC            = $(DESIGN_DIR)/../constraints/pktz_lane_shift.sdc
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/shift_mode.tcl
export HOLD_SLACK_MARGIN    = 10
export SETUP_SLACK_MARGIN   = 0

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
