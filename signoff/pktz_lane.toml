include = "signoff/pktz_lane.limits.toml"
design = "designs/pktz_lane.json"

[files]
synth = "build/pktz_lane/synth/pktz_lane.v"
def = "build/pktz_lane/pktz_lane_final.def"
gds = "build/pktz_lane/pktz_lane.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pktz_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pktz_lane_shift.sdc"]

# PORT BUDGETS
# Registered on both sides with only wire between, so each flat path fits one clk_line period:
# 444 ps outside and the rest inside. The clk_qtr ports carry that share at the end of their
# own period, 3,111 ps after the edge. The top's register and wire ahead of a dq_ or cfg_ input
# take at least 40.6 ps after the lane's registers are clocked, flat at FF (make lane-budget), so
# the minimum counts 25 ps of it in both modes; the top still times the lane's hold at these pins
# through the lane's timing view.
[[timing.port]]
name = ["dq_*", "cfg_*"]
modes = ["func"]
input_ns = [0.025, 3.1107]

[[timing.port]]
name = ["dq_*", "cfg_*"]
modes = ["shift"]
input_ns = [0.025, 4.0]

[[timing.port]]
name = ["cap_*"]
modes = ["func"]
output_ns = [0.0, 3.1107]

[[timing.port]]
name = ["lane_rst"]
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# The scan outputs carry a chain's last flop, and are not read in functional mode.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; test_mode, which only shift uses, is held low as in functional mode"

# COMMITTED VIEWS
# The views kept in views/ against those that make views wrote from this build's final
# databases; make renew-views copies them after a layout change.
[[rebuilt]]
committed = "views/pktz_lane/pktz_lane.lef"
built = "build/views/pktz_lane/pktz_lane.lef"

[[rebuilt]]
committed = "views/pktz_lane/pktz_lane_*.lib"
built = "build/views/pktz_lane/pktz_lane_*.lib"

[[rebuilt]]
committed = "views/pktz_lane/pktz_lane_*.sdc"
built = "build/views/pktz_lane/pktz_lane_*.sdc"
