# CLOCK TREE
# Built by hand from the clk_line pin: the port buffer, the scan clock mux and both divider gates
# stand at the pin, the FIFO's entry gates beside them, and strong buffers drive wide trunks along
# the lane to leaf buffers. The divided clocks are branches of the one tree, and each branch is
# sized to land with the FIFO, the deepest. The tree builder then keeps that tree and only
# propagates the clocks, with the arguments that the make rules give it.
export PRE_CTS_TCL            = $(DESIGN_DIR)/lane_clock_tree.tcl
export PORT_BUFFERS           = clk_line scan_clk scan_en scan_in*
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_repair.tcl
export POST_CTS_SDC           = $(SDC_FILE)

# TIMING REPAIR
# Both corners and both modes repair: shift adds the scan ports and the scan enable. Hold aims at
# 3 ps on estimated wires, as at the top. The few endpoints that routing then takes under the
# margin of the repair on the extracted routes are cheaper to mend there than a wider margin on
# every endpoint.
export SHIFT_SDC            = $(DESIGN_DIR)/../constraints/pktz_lane_shift.sdc
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/lane_grt_before.tcl
export HOLD_SLACK_MARGIN    = 3
export SETUP_SLACK_MARGIN   = 0
# As at the top, the repairs after the tree and global routing buffer only the endpoints under
# the margin (flow/repair_args.tcl), and leave those that meet it narrowly unpadded.
export HOLD_REPAIR_ARGS     = -hold_missed_only

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# HOLD REPAIR ON THE EXTRACTED ROUTES
# Routing the new cells' nets took under 0.1 ps from the repair's figure for up to 28 new buffers,
# and 1.2 ps for 1,886 in a trial at the top. Sign-off read no lane endpoint more than 5.1 ps
# below this repair's figure (corr-1 and corr-2, scan inputs), so the margin is 6 ps.
export HOLD_ECO_MARGIN = 6
