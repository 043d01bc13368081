# CLOCK TREE
# The tree builder builds the top's own tree below the clk_line scan mux, with the divider gates
# on it, so clk_half and clk_qtr are its branches; the memories' clock pins stay its sinks, and
# flow/top_cts_after.tcl then hangs their leaves higher to clock them before their registers.
# Skew is bounded, because the tree builder otherwise spends it on timing, and it copies no
# gates, because it would otherwise copy the scan clock muxes that the structure is built around
# (the make rules give it these arguments). The port wire, the trunk to the lanes' clk_line pins,
# the delay that lines the top's registers up with the lanes', the scan clock and the forwarded
# clock are built by flow/top_clock_tree.tcl around it.
export PRE_CTS_TCL            = $(DESIGN_DIR)/top_cts_before.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/top_cts_after.tcl
export POST_CTS_SDC           = $(SDC_FILE)
# The scan inputs run straight to flops and to the lanes' scan pins, and the scan enable is a
# constant to the repairs, so none of them gets a port buffer in placement.
export PORT_BUFFERS           = scan_en scan_in*

# TIMING REPAIR
# Both corners and both modes repair: in shift the two trees are balanced on the scan clock, and
# the scan ports and the scan enable get their hold buffers. Hold aims at 3 ps, the first
# percentile of the difference between the repair's estimate and extraction on the scan inputs;
# the routed repair mends what routing takes under its own margin. Hold buffers on the lane ports
# go in the top's own netlist, on the top's side of the port.
export SHIFT_SDC            = $(DESIGN_DIR)/../constraints/pktz_top_shift.sdc
export HOLD_SLACK_MARGIN    = 3
# laypnr's hold repair also pads the endpoints that meet that margin narrowly, and at global
# routing it added 2,077 buffers where 4 endpoints were under it (hold-5). The repairs after the
# tree and global routing buffer only the endpoints under the margin (flow/repair_args.tcl).
export HOLD_REPAIR_ARGS     = -hold_missed_only
# The stream bits each need 45 to 52 ps more at FF in shift, three to four BUFx2 cells; the HB
# delay cells give 12 to 34 ps each for the area of one to one and a half BUFx2. With them the
# top repaired 1,097 hold buffers where it had 2,162 (hold-db2 against int-2).
export HOLD_DELAY_CELLS     = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Setup keeps 40 ps in hand for the symbol outputs: the top has no rows east of the lanes, so a
# symbol's port buffer stands west of the lane column and its wire runs round the column and back,
# and extraction read such paths 42 ps later than the global routes had.
export SETUP_SLACK_MARGIN   = 40

# GLOBAL ROUTE
# The shift scenes join the repair after global routing too. The crosstalk setting, made in the
# clock tree step, stays in the database. Slew is repaired once more after the hold repair, which
# can leave a small buffer on a wide memory pin bus.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/top_grt_before.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/top_grt_after.tcl

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# HOLD REPAIR ON THE EXTRACTED ROUTES
# With the constraints read again on the extracted wires, sign-off read no endpoint more than
# 5.9 ps below this repair's figure (corr-2, ingress registers in shift), and 6.3 ps on the first
# layout with a clock gate per lane (d2-4, an AHB input in shift), so the margin is 6 ps. The
# stream inputs' credit is given again on the extracted wires.
export HOLD_ECO_MARGIN = 6
export HOLD_ECO_TCL    = $(DESIGN_DIR)/top_eco_before.tcl

# GDS
# The memories have no layout in the kit, and the lanes come from their own run.
export GDS_ALLOW_EMPTY ?= fake.*
export ADDITIONAL_GDS   = $(LANE_GDS)
