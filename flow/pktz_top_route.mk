# CLOCK TREE
# One tree from the scan clock mux at the clk_line root, with the divider gates on it, so clk_half
# and clk_qtr are its branches. Each lane's clk_line pin is a sink whose insertion is the latency
# of the lane's timing view, so the lane's registers land at the top's arrival. The memories'
# clock pins stay sinks of the same tree: taken off it and joined to its leaves after, they landed
# 20 to 220 ps late, and as sinks within 15 ps. Skew is bounded, because the tree builder otherwise
# spends it on timing.
export PRE_CTS_TCL            = $(DESIGN_DIR)/top_cts_before.tcl
export CTS_ARGS               = -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/top_cts_after.tcl
export POST_CTS_SDC           = $(SDC_FILE)
# The scan inputs run straight to flops and to the lanes' scan pins, and the scan enable is a
# constant to the repairs, so none of them gets a port buffer in placement.
export PORT_BUFFERS           = scan_en scan_in*

# TIMING REPAIR
# Both corners repair, in the functional mode alone: in shift the scan clock reaches the line
# tree some 300 ps after the hclk tree, and hold repair across the two does not close. Hold keeps
# 15 ps in hand, since the flow reads hold some 5 ps better than the flat timing of both levels
# and the boundary paths to the lanes have about 40 ps at FF. Hold buffers on the lane ports go
# in the top's own netlist, on the top's side of the port.
export HOLD_SLACK_MARGIN  = 15
# Setup keeps 40 ps in hand, because extraction read the lanes' symbol outputs 42 ps later than
# the global routes had: those paths wind round the lane column to the rows west of it and back.
export SETUP_SLACK_MARGIN = 40

# GLOBAL ROUTE
# The router's repair would otherwise buffer every net into or over the lanes against crosstalk,
# which no limit asks for.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../tools/crosstalk_off.tcl

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# GDS
# The memories have no layout in the kit, and the lanes come from their own run.
export GDS_ALLOW_EMPTY ?= fake.*
export ADDITIONAL_GDS   = $(LANE_GDS)
