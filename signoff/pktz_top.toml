include = "signoff/pktz_top.limits.toml"
design = "designs/pktz_top.json"
patience = 3

[files]
synth = "build/pktz_top/synth/pktz_top.v"
def = "build/pktz_top/pktz_top_final.def"
gds = "build/pktz_top/pktz_top.gds"

# CORNERS
# WC, TC and BC are the kit's SS, TT and FF libraries under their other names, with the same RC.
# The command takes a macro's Liberty by corner and not by mode, so shift is timed at these names
# and the lane's macro takes its shift view there.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[corner]]
name = "WC"
role = "slow"

[[corner]]
name = "TC"
role = "typical"

[[corner]]
name = "BC"
role = "fast"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pktz_top_func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/pktz_top_shift.sdc"]
corners = ["WC", "TC", "BC"]

# PORT BUDGETS
# The scan outputs carry a chain's last flop, and are not read in functional mode.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.05]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "pktz_lane"
lef = "build/pktz_lane/views/pktz_lane.lef"
gds = "build/pktz_lane/pktz_lane.gds"
# The views that the layout read in func, and the hand-off shift views, whose scan arcs the
# functional case analysis removes, in shift.
[macro.lib]
SS = "build/pktz_lane/views/pktz_lane_slow.lib"
TT = "build/pktz_lane/views/pktz_lane_typical.lib"
FF = "build/pktz_lane/views/pktz_lane_fast.lib"
WC = "build/views/pktz_lane/pktz_lane_shift_slow.lib"
TC = "build/views/pktz_lane/pktz_lane_shift_typical.lib"
BC = "build/views/pktz_lane/pktz_lane_shift_fast.lib"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.*"]
modes = ["func"]
reason = "the AHB reset is released on an hclk edge, as AHB-Lite asks, so its level holds the AHB slave idle and lets a transfer at the first edge after the release through"

[[crossing]]
scheme = "reset"
from = ["rst_line_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets from outside, each released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.host_request*", "u_clkrst.u_rstsync_hclk.stage2*"]
reason = "register request and hclk reset state into clk_qtr"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.line_ack*", "u_regs.line_linked*", "u_clkrst.u_rstsync_line.stage2*"]
reason = "acknowledge, link flag and line reset state into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_address*", "u_regs.host_write*", "u_regs.host_wdata*"]
reason = "held from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.line_rdata*", "u_regs.line_error*"]
reason = "held while the acknowledge is high"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; test_mode, which only shift uses, is held low as in functional mode"


# SUPPLY FEED
# The chip feeds the block through its own M8 straps, which run across the lane column above the
# block's M7 straps, seven for each rail over the die's height (52.9 um apart, the rails offset by
# half of that). Each crossing with an M7 strap of the same rail is a feed point. The lists are
# generated: make feed-points writes them from the top's floorplan.
[power]
sources.VDD = [
  ["M7", 6.860, 13.23], ["M7", 12.260, 13.23], ["M7", 17.660, 13.23], ["M7", 23.060, 13.23],
  ["M7", 28.460, 13.23], ["M7", 33.860, 13.23], ["M7", 39.260, 13.23], ["M7", 44.660, 13.23],
  ["M7", 50.060, 13.23], ["M7", 55.460, 13.23], ["M7", 60.860, 13.23], ["M7", 66.260, 13.23],
  ["M7", 71.660, 13.23], ["M7", 77.060, 13.23], ["M7", 82.460, 13.23], ["M7", 87.860, 13.23],
  ["M7", 93.260, 13.23], ["M7", 98.660, 13.23], ["M7", 104.060, 13.23], ["M7", 109.460, 13.23],
  ["M7", 113.510, 13.23], ["M7", 116.210, 13.23], ["M7", 118.910, 13.23], ["M7", 121.610, 13.23],
  ["M7", 124.310, 13.23], ["M7", 127.010, 13.23], ["M7", 129.710, 13.23], ["M7", 132.410, 13.23],
  ["M7", 135.110, 13.23], ["M7", 137.810, 13.23], ["M7", 140.510, 13.23], ["M7", 143.210, 13.23],
  ["M7", 145.910, 13.23], ["M7", 148.610, 13.23], ["M7", 151.310, 13.23], ["M7", 154.010, 13.23],
  ["M7", 156.710, 13.23], ["M7", 159.410, 13.23], ["M7", 162.110, 13.23], ["M7", 164.810, 13.23],
  ["M7", 167.510, 13.23], ["M7", 170.210, 13.23], ["M7", 172.910, 13.23], ["M7", 175.610, 13.23],
  ["M7", 178.310, 13.23], ["M7", 181.010, 13.23], ["M7", 183.710, 13.23], ["M7", 186.410, 13.23],
  ["M7", 189.110, 13.23], ["M7", 191.810, 13.23], ["M7", 194.510, 13.23], ["M7", 197.210, 13.23],
  ["M7", 199.910, 13.23], ["M7", 202.610, 13.23], ["M7", 205.310, 13.23], ["M7", 6.860, 66.15],
  ["M7", 12.260, 66.15], ["M7", 17.660, 66.15], ["M7", 23.060, 66.15], ["M7", 28.460, 66.15],
  ["M7", 33.860, 66.15], ["M7", 39.260, 66.15], ["M7", 44.660, 66.15], ["M7", 50.060, 66.15],
  ["M7", 55.460, 66.15], ["M7", 60.860, 66.15], ["M7", 66.260, 66.15], ["M7", 71.660, 66.15],
  ["M7", 77.060, 66.15], ["M7", 82.460, 66.15], ["M7", 87.860, 66.15], ["M7", 93.260, 66.15],
  ["M7", 98.660, 66.15], ["M7", 104.060, 66.15], ["M7", 109.460, 66.15], ["M7", 113.510, 66.15],
  ["M7", 116.210, 66.15], ["M7", 118.910, 66.15], ["M7", 121.610, 66.15], ["M7", 124.310, 66.15],
  ["M7", 127.010, 66.15], ["M7", 129.710, 66.15], ["M7", 132.410, 66.15], ["M7", 135.110, 66.15],
  ["M7", 137.810, 66.15], ["M7", 140.510, 66.15], ["M7", 143.210, 66.15], ["M7", 145.910, 66.15],
  ["M7", 148.610, 66.15], ["M7", 151.310, 66.15], ["M7", 154.010, 66.15], ["M7", 156.710, 66.15],
  ["M7", 159.410, 66.15], ["M7", 162.110, 66.15], ["M7", 164.810, 66.15], ["M7", 167.510, 66.15],
  ["M7", 170.210, 66.15], ["M7", 172.910, 66.15], ["M7", 175.610, 66.15], ["M7", 178.310, 66.15],
  ["M7", 181.010, 66.15], ["M7", 183.710, 66.15], ["M7", 186.410, 66.15], ["M7", 189.110, 66.15],
  ["M7", 191.810, 66.15], ["M7", 194.510, 66.15], ["M7", 197.210, 66.15], ["M7", 199.910, 66.15],
  ["M7", 202.610, 66.15], ["M7", 205.310, 66.15], ["M7", 6.860, 119.07], ["M7", 12.260, 119.07],
  ["M7", 17.660, 119.07], ["M7", 23.060, 119.07], ["M7", 28.460, 119.07], ["M7", 33.860, 119.07],
  ["M7", 39.260, 119.07], ["M7", 44.660, 119.07], ["M7", 50.060, 119.07], ["M7", 55.460, 119.07],
  ["M7", 60.860, 119.07], ["M7", 66.260, 119.07], ["M7", 71.660, 119.07], ["M7", 77.060, 119.07],
  ["M7", 82.460, 119.07], ["M7", 87.860, 119.07], ["M7", 93.260, 119.07], ["M7", 98.660, 119.07],
  ["M7", 104.060, 119.07], ["M7", 109.460, 119.07], ["M7", 113.510, 119.07], ["M7", 116.210, 119.07],
  ["M7", 118.910, 119.07], ["M7", 121.610, 119.07], ["M7", 124.310, 119.07], ["M7", 127.010, 119.07],
  ["M7", 129.710, 119.07], ["M7", 132.410, 119.07], ["M7", 135.110, 119.07], ["M7", 137.810, 119.07],
  ["M7", 140.510, 119.07], ["M7", 143.210, 119.07], ["M7", 145.910, 119.07], ["M7", 148.610, 119.07],
  ["M7", 151.310, 119.07], ["M7", 154.010, 119.07], ["M7", 156.710, 119.07], ["M7", 159.410, 119.07],
  ["M7", 162.110, 119.07], ["M7", 164.810, 119.07], ["M7", 167.510, 119.07], ["M7", 170.210, 119.07],
  ["M7", 172.910, 119.07], ["M7", 175.610, 119.07], ["M7", 178.310, 119.07], ["M7", 181.010, 119.07],
  ["M7", 183.710, 119.07], ["M7", 186.410, 119.07], ["M7", 189.110, 119.07], ["M7", 191.810, 119.07],
  ["M7", 194.510, 119.07], ["M7", 197.210, 119.07], ["M7", 199.910, 119.07], ["M7", 202.610, 119.07],
  ["M7", 205.310, 119.07], ["M7", 6.860, 171.99], ["M7", 12.260, 171.99], ["M7", 17.660, 171.99],
  ["M7", 23.060, 171.99], ["M7", 28.460, 171.99], ["M7", 33.860, 171.99], ["M7", 39.260, 171.99],
  ["M7", 44.660, 171.99], ["M7", 50.060, 171.99], ["M7", 55.460, 171.99], ["M7", 60.860, 171.99],
  ["M7", 66.260, 171.99], ["M7", 71.660, 171.99], ["M7", 77.060, 171.99], ["M7", 82.460, 171.99],
  ["M7", 87.860, 171.99], ["M7", 93.260, 171.99], ["M7", 98.660, 171.99], ["M7", 104.060, 171.99],
  ["M7", 109.460, 171.99], ["M7", 113.510, 171.99], ["M7", 116.210, 171.99], ["M7", 118.910, 171.99],
  ["M7", 121.610, 171.99], ["M7", 124.310, 171.99], ["M7", 127.010, 171.99], ["M7", 129.710, 171.99],
  ["M7", 132.410, 171.99], ["M7", 135.110, 171.99], ["M7", 137.810, 171.99], ["M7", 140.510, 171.99],
  ["M7", 143.210, 171.99], ["M7", 145.910, 171.99], ["M7", 148.610, 171.99], ["M7", 151.310, 171.99],
  ["M7", 154.010, 171.99], ["M7", 156.710, 171.99], ["M7", 159.410, 171.99], ["M7", 162.110, 171.99],
  ["M7", 164.810, 171.99], ["M7", 167.510, 171.99], ["M7", 170.210, 171.99], ["M7", 172.910, 171.99],
  ["M7", 175.610, 171.99], ["M7", 178.310, 171.99], ["M7", 181.010, 171.99], ["M7", 183.710, 171.99],
  ["M7", 186.410, 171.99], ["M7", 189.110, 171.99], ["M7", 191.810, 171.99], ["M7", 194.510, 171.99],
  ["M7", 197.210, 171.99], ["M7", 199.910, 171.99], ["M7", 202.610, 171.99], ["M7", 205.310, 171.99],
  ["M7", 6.860, 224.91], ["M7", 12.260, 224.91], ["M7", 17.660, 224.91], ["M7", 23.060, 224.91],
  ["M7", 28.460, 224.91], ["M7", 33.860, 224.91], ["M7", 39.260, 224.91], ["M7", 44.660, 224.91],
  ["M7", 50.060, 224.91], ["M7", 55.460, 224.91], ["M7", 60.860, 224.91], ["M7", 66.260, 224.91],
  ["M7", 71.660, 224.91], ["M7", 77.060, 224.91], ["M7", 82.460, 224.91], ["M7", 87.860, 224.91],
  ["M7", 93.260, 224.91], ["M7", 98.660, 224.91], ["M7", 104.060, 224.91], ["M7", 109.460, 224.91],
  ["M7", 113.510, 224.91], ["M7", 116.210, 224.91], ["M7", 118.910, 224.91], ["M7", 121.610, 224.91],
  ["M7", 124.310, 224.91], ["M7", 127.010, 224.91], ["M7", 129.710, 224.91], ["M7", 132.410, 224.91],
  ["M7", 135.110, 224.91], ["M7", 137.810, 224.91], ["M7", 140.510, 224.91], ["M7", 143.210, 224.91],
  ["M7", 145.910, 224.91], ["M7", 148.610, 224.91], ["M7", 151.310, 224.91], ["M7", 154.010, 224.91],
  ["M7", 156.710, 224.91], ["M7", 159.410, 224.91], ["M7", 162.110, 224.91], ["M7", 164.810, 224.91],
  ["M7", 167.510, 224.91], ["M7", 170.210, 224.91], ["M7", 172.910, 224.91], ["M7", 175.610, 224.91],
  ["M7", 178.310, 224.91], ["M7", 181.010, 224.91], ["M7", 183.710, 224.91], ["M7", 186.410, 224.91],
  ["M7", 189.110, 224.91], ["M7", 191.810, 224.91], ["M7", 194.510, 224.91], ["M7", 197.210, 224.91],
  ["M7", 199.910, 224.91], ["M7", 202.610, 224.91], ["M7", 205.310, 224.91], ["M7", 6.860, 277.83],
  ["M7", 12.260, 277.83], ["M7", 17.660, 277.83], ["M7", 23.060, 277.83], ["M7", 28.460, 277.83],
  ["M7", 33.860, 277.83], ["M7", 39.260, 277.83], ["M7", 44.660, 277.83], ["M7", 50.060, 277.83],
  ["M7", 55.460, 277.83], ["M7", 60.860, 277.83], ["M7", 66.260, 277.83], ["M7", 71.660, 277.83],
  ["M7", 77.060, 277.83], ["M7", 82.460, 277.83], ["M7", 87.860, 277.83], ["M7", 93.260, 277.83],
  ["M7", 98.660, 277.83], ["M7", 104.060, 277.83], ["M7", 109.460, 277.83], ["M7", 113.510, 277.83],
  ["M7", 116.210, 277.83], ["M7", 118.910, 277.83], ["M7", 121.610, 277.83], ["M7", 124.310, 277.83],
  ["M7", 127.010, 277.83], ["M7", 129.710, 277.83], ["M7", 132.410, 277.83], ["M7", 135.110, 277.83],
  ["M7", 137.810, 277.83], ["M7", 140.510, 277.83], ["M7", 143.210, 277.83], ["M7", 145.910, 277.83],
  ["M7", 148.610, 277.83], ["M7", 151.310, 277.83], ["M7", 154.010, 277.83], ["M7", 156.710, 277.83],
  ["M7", 159.410, 277.83], ["M7", 162.110, 277.83], ["M7", 164.810, 277.83], ["M7", 167.510, 277.83],
  ["M7", 170.210, 277.83], ["M7", 172.910, 277.83], ["M7", 175.610, 277.83], ["M7", 178.310, 277.83],
  ["M7", 181.010, 277.83], ["M7", 183.710, 277.83], ["M7", 186.410, 277.83], ["M7", 189.110, 277.83],
  ["M7", 191.810, 277.83], ["M7", 194.510, 277.83], ["M7", 197.210, 277.83], ["M7", 199.910, 277.83],
  ["M7", 202.610, 277.83], ["M7", 205.310, 277.83], ["M7", 6.860, 330.75], ["M7", 12.260, 330.75],
  ["M7", 17.660, 330.75], ["M7", 23.060, 330.75], ["M7", 28.460, 330.75], ["M7", 33.860, 330.75],
  ["M7", 39.260, 330.75], ["M7", 44.660, 330.75], ["M7", 50.060, 330.75], ["M7", 55.460, 330.75],
  ["M7", 60.860, 330.75], ["M7", 66.260, 330.75], ["M7", 71.660, 330.75], ["M7", 77.060, 330.75],
  ["M7", 82.460, 330.75], ["M7", 87.860, 330.75], ["M7", 93.260, 330.75], ["M7", 98.660, 330.75],
  ["M7", 104.060, 330.75], ["M7", 109.460, 330.75], ["M7", 113.510, 330.75], ["M7", 116.210, 330.75],
  ["M7", 118.910, 330.75], ["M7", 121.610, 330.75], ["M7", 124.310, 330.75], ["M7", 127.010, 330.75],
  ["M7", 129.710, 330.75], ["M7", 132.410, 330.75], ["M7", 135.110, 330.75], ["M7", 137.810, 330.75],
  ["M7", 140.510, 330.75], ["M7", 143.210, 330.75], ["M7", 145.910, 330.75], ["M7", 148.610, 330.75],
  ["M7", 151.310, 330.75], ["M7", 154.010, 330.75], ["M7", 156.710, 330.75], ["M7", 159.410, 330.75],
  ["M7", 162.110, 330.75], ["M7", 164.810, 330.75], ["M7", 167.510, 330.75], ["M7", 170.210, 330.75],
  ["M7", 172.910, 330.75], ["M7", 175.610, 330.75], ["M7", 178.310, 330.75], ["M7", 181.010, 330.75],
  ["M7", 183.710, 330.75], ["M7", 186.410, 330.75], ["M7", 189.110, 330.75], ["M7", 191.810, 330.75],
  ["M7", 194.510, 330.75], ["M7", 197.210, 330.75], ["M7", 199.910, 330.75], ["M7", 202.610, 330.75],
  ["M7", 205.310, 330.75],
]
sources.VSS = [
  ["M7", 4.160, 39.69], ["M7", 9.560, 39.69], ["M7", 14.960, 39.69], ["M7", 20.360, 39.69],
  ["M7", 25.760, 39.69], ["M7", 31.160, 39.69], ["M7", 36.560, 39.69], ["M7", 41.960, 39.69],
  ["M7", 47.360, 39.69], ["M7", 52.760, 39.69], ["M7", 58.160, 39.69], ["M7", 63.560, 39.69],
  ["M7", 68.960, 39.69], ["M7", 74.360, 39.69], ["M7", 79.760, 39.69], ["M7", 85.160, 39.69],
  ["M7", 90.560, 39.69], ["M7", 95.960, 39.69], ["M7", 101.360, 39.69], ["M7", 106.760, 39.69],
  ["M7", 112.160, 39.69], ["M7", 114.860, 39.69], ["M7", 117.560, 39.69], ["M7", 120.260, 39.69],
  ["M7", 122.960, 39.69], ["M7", 125.660, 39.69], ["M7", 128.360, 39.69], ["M7", 131.060, 39.69],
  ["M7", 133.760, 39.69], ["M7", 136.460, 39.69], ["M7", 139.160, 39.69], ["M7", 141.860, 39.69],
  ["M7", 144.560, 39.69], ["M7", 147.260, 39.69], ["M7", 149.960, 39.69], ["M7", 152.660, 39.69],
  ["M7", 155.360, 39.69], ["M7", 158.060, 39.69], ["M7", 160.760, 39.69], ["M7", 163.460, 39.69],
  ["M7", 166.160, 39.69], ["M7", 168.860, 39.69], ["M7", 171.560, 39.69], ["M7", 174.260, 39.69],
  ["M7", 176.960, 39.69], ["M7", 179.660, 39.69], ["M7", 182.360, 39.69], ["M7", 185.060, 39.69],
  ["M7", 187.760, 39.69], ["M7", 190.460, 39.69], ["M7", 193.160, 39.69], ["M7", 195.860, 39.69],
  ["M7", 198.560, 39.69], ["M7", 201.260, 39.69], ["M7", 203.960, 39.69], ["M7", 206.660, 39.69],
  ["M7", 4.160, 92.61], ["M7", 9.560, 92.61], ["M7", 14.960, 92.61], ["M7", 20.360, 92.61],
  ["M7", 25.760, 92.61], ["M7", 31.160, 92.61], ["M7", 36.560, 92.61], ["M7", 41.960, 92.61],
  ["M7", 47.360, 92.61], ["M7", 52.760, 92.61], ["M7", 58.160, 92.61], ["M7", 63.560, 92.61],
  ["M7", 68.960, 92.61], ["M7", 74.360, 92.61], ["M7", 79.760, 92.61], ["M7", 85.160, 92.61],
  ["M7", 90.560, 92.61], ["M7", 95.960, 92.61], ["M7", 101.360, 92.61], ["M7", 106.760, 92.61],
  ["M7", 112.160, 92.61], ["M7", 114.860, 92.61], ["M7", 117.560, 92.61], ["M7", 120.260, 92.61],
  ["M7", 122.960, 92.61], ["M7", 125.660, 92.61], ["M7", 128.360, 92.61], ["M7", 131.060, 92.61],
  ["M7", 133.760, 92.61], ["M7", 136.460, 92.61], ["M7", 139.160, 92.61], ["M7", 141.860, 92.61],
  ["M7", 144.560, 92.61], ["M7", 147.260, 92.61], ["M7", 149.960, 92.61], ["M7", 152.660, 92.61],
  ["M7", 155.360, 92.61], ["M7", 158.060, 92.61], ["M7", 160.760, 92.61], ["M7", 163.460, 92.61],
  ["M7", 166.160, 92.61], ["M7", 168.860, 92.61], ["M7", 171.560, 92.61], ["M7", 174.260, 92.61],
  ["M7", 176.960, 92.61], ["M7", 179.660, 92.61], ["M7", 182.360, 92.61], ["M7", 185.060, 92.61],
  ["M7", 187.760, 92.61], ["M7", 190.460, 92.61], ["M7", 193.160, 92.61], ["M7", 195.860, 92.61],
  ["M7", 198.560, 92.61], ["M7", 201.260, 92.61], ["M7", 203.960, 92.61], ["M7", 206.660, 92.61],
  ["M7", 4.160, 145.53], ["M7", 9.560, 145.53], ["M7", 14.960, 145.53], ["M7", 20.360, 145.53],
  ["M7", 25.760, 145.53], ["M7", 31.160, 145.53], ["M7", 36.560, 145.53], ["M7", 41.960, 145.53],
  ["M7", 47.360, 145.53], ["M7", 52.760, 145.53], ["M7", 58.160, 145.53], ["M7", 63.560, 145.53],
  ["M7", 68.960, 145.53], ["M7", 74.360, 145.53], ["M7", 79.760, 145.53], ["M7", 85.160, 145.53],
  ["M7", 90.560, 145.53], ["M7", 95.960, 145.53], ["M7", 101.360, 145.53], ["M7", 106.760, 145.53],
  ["M7", 112.160, 145.53], ["M7", 114.860, 145.53], ["M7", 117.560, 145.53], ["M7", 120.260, 145.53],
  ["M7", 122.960, 145.53], ["M7", 125.660, 145.53], ["M7", 128.360, 145.53], ["M7", 131.060, 145.53],
  ["M7", 133.760, 145.53], ["M7", 136.460, 145.53], ["M7", 139.160, 145.53], ["M7", 141.860, 145.53],
  ["M7", 144.560, 145.53], ["M7", 147.260, 145.53], ["M7", 149.960, 145.53], ["M7", 152.660, 145.53],
  ["M7", 155.360, 145.53], ["M7", 158.060, 145.53], ["M7", 160.760, 145.53], ["M7", 163.460, 145.53],
  ["M7", 166.160, 145.53], ["M7", 168.860, 145.53], ["M7", 171.560, 145.53], ["M7", 174.260, 145.53],
  ["M7", 176.960, 145.53], ["M7", 179.660, 145.53], ["M7", 182.360, 145.53], ["M7", 185.060, 145.53],
  ["M7", 187.760, 145.53], ["M7", 190.460, 145.53], ["M7", 193.160, 145.53], ["M7", 195.860, 145.53],
  ["M7", 198.560, 145.53], ["M7", 201.260, 145.53], ["M7", 203.960, 145.53], ["M7", 206.660, 145.53],
  ["M7", 4.160, 198.45], ["M7", 9.560, 198.45], ["M7", 14.960, 198.45], ["M7", 20.360, 198.45],
  ["M7", 25.760, 198.45], ["M7", 31.160, 198.45], ["M7", 36.560, 198.45], ["M7", 41.960, 198.45],
  ["M7", 47.360, 198.45], ["M7", 52.760, 198.45], ["M7", 58.160, 198.45], ["M7", 63.560, 198.45],
  ["M7", 68.960, 198.45], ["M7", 74.360, 198.45], ["M7", 79.760, 198.45], ["M7", 85.160, 198.45],
  ["M7", 90.560, 198.45], ["M7", 95.960, 198.45], ["M7", 101.360, 198.45], ["M7", 106.760, 198.45],
  ["M7", 112.160, 198.45], ["M7", 114.860, 198.45], ["M7", 117.560, 198.45], ["M7", 120.260, 198.45],
  ["M7", 122.960, 198.45], ["M7", 125.660, 198.45], ["M7", 128.360, 198.45], ["M7", 131.060, 198.45],
  ["M7", 133.760, 198.45], ["M7", 136.460, 198.45], ["M7", 139.160, 198.45], ["M7", 141.860, 198.45],
  ["M7", 144.560, 198.45], ["M7", 147.260, 198.45], ["M7", 149.960, 198.45], ["M7", 152.660, 198.45],
  ["M7", 155.360, 198.45], ["M7", 158.060, 198.45], ["M7", 160.760, 198.45], ["M7", 163.460, 198.45],
  ["M7", 166.160, 198.45], ["M7", 168.860, 198.45], ["M7", 171.560, 198.45], ["M7", 174.260, 198.45],
  ["M7", 176.960, 198.45], ["M7", 179.660, 198.45], ["M7", 182.360, 198.45], ["M7", 185.060, 198.45],
  ["M7", 187.760, 198.45], ["M7", 190.460, 198.45], ["M7", 193.160, 198.45], ["M7", 195.860, 198.45],
  ["M7", 198.560, 198.45], ["M7", 201.260, 198.45], ["M7", 203.960, 198.45], ["M7", 206.660, 198.45],
  ["M7", 4.160, 251.37], ["M7", 9.560, 251.37], ["M7", 14.960, 251.37], ["M7", 20.360, 251.37],
  ["M7", 25.760, 251.37], ["M7", 31.160, 251.37], ["M7", 36.560, 251.37], ["M7", 41.960, 251.37],
  ["M7", 47.360, 251.37], ["M7", 52.760, 251.37], ["M7", 58.160, 251.37], ["M7", 63.560, 251.37],
  ["M7", 68.960, 251.37], ["M7", 74.360, 251.37], ["M7", 79.760, 251.37], ["M7", 85.160, 251.37],
  ["M7", 90.560, 251.37], ["M7", 95.960, 251.37], ["M7", 101.360, 251.37], ["M7", 106.760, 251.37],
  ["M7", 112.160, 251.37], ["M7", 114.860, 251.37], ["M7", 117.560, 251.37], ["M7", 120.260, 251.37],
  ["M7", 122.960, 251.37], ["M7", 125.660, 251.37], ["M7", 128.360, 251.37], ["M7", 131.060, 251.37],
  ["M7", 133.760, 251.37], ["M7", 136.460, 251.37], ["M7", 139.160, 251.37], ["M7", 141.860, 251.37],
  ["M7", 144.560, 251.37], ["M7", 147.260, 251.37], ["M7", 149.960, 251.37], ["M7", 152.660, 251.37],
  ["M7", 155.360, 251.37], ["M7", 158.060, 251.37], ["M7", 160.760, 251.37], ["M7", 163.460, 251.37],
  ["M7", 166.160, 251.37], ["M7", 168.860, 251.37], ["M7", 171.560, 251.37], ["M7", 174.260, 251.37],
  ["M7", 176.960, 251.37], ["M7", 179.660, 251.37], ["M7", 182.360, 251.37], ["M7", 185.060, 251.37],
  ["M7", 187.760, 251.37], ["M7", 190.460, 251.37], ["M7", 193.160, 251.37], ["M7", 195.860, 251.37],
  ["M7", 198.560, 251.37], ["M7", 201.260, 251.37], ["M7", 203.960, 251.37], ["M7", 206.660, 251.37],
  ["M7", 4.160, 304.29], ["M7", 9.560, 304.29], ["M7", 14.960, 304.29], ["M7", 20.360, 304.29],
  ["M7", 25.760, 304.29], ["M7", 31.160, 304.29], ["M7", 36.560, 304.29], ["M7", 41.960, 304.29],
  ["M7", 47.360, 304.29], ["M7", 52.760, 304.29], ["M7", 58.160, 304.29], ["M7", 63.560, 304.29],
  ["M7", 68.960, 304.29], ["M7", 74.360, 304.29], ["M7", 79.760, 304.29], ["M7", 85.160, 304.29],
  ["M7", 90.560, 304.29], ["M7", 95.960, 304.29], ["M7", 101.360, 304.29], ["M7", 106.760, 304.29],
  ["M7", 112.160, 304.29], ["M7", 114.860, 304.29], ["M7", 117.560, 304.29], ["M7", 120.260, 304.29],
  ["M7", 122.960, 304.29], ["M7", 125.660, 304.29], ["M7", 128.360, 304.29], ["M7", 131.060, 304.29],
  ["M7", 133.760, 304.29], ["M7", 136.460, 304.29], ["M7", 139.160, 304.29], ["M7", 141.860, 304.29],
  ["M7", 144.560, 304.29], ["M7", 147.260, 304.29], ["M7", 149.960, 304.29], ["M7", 152.660, 304.29],
  ["M7", 155.360, 304.29], ["M7", 158.060, 304.29], ["M7", 160.760, 304.29], ["M7", 163.460, 304.29],
  ["M7", 166.160, 304.29], ["M7", 168.860, 304.29], ["M7", 171.560, 304.29], ["M7", 174.260, 304.29],
  ["M7", 176.960, 304.29], ["M7", 179.660, 304.29], ["M7", 182.360, 304.29], ["M7", 185.060, 304.29],
  ["M7", 187.760, 304.29], ["M7", 190.460, 304.29], ["M7", 193.160, 304.29], ["M7", 195.860, 304.29],
  ["M7", 198.560, 304.29], ["M7", 201.260, 304.29], ["M7", 203.960, 304.29], ["M7", 206.660, 304.29],
  ["M7", 4.160, 357.21], ["M7", 9.560, 357.21], ["M7", 14.960, 357.21], ["M7", 20.360, 357.21],
  ["M7", 25.760, 357.21], ["M7", 31.160, 357.21], ["M7", 36.560, 357.21], ["M7", 41.960, 357.21],
  ["M7", 47.360, 357.21], ["M7", 52.760, 357.21], ["M7", 58.160, 357.21], ["M7", 63.560, 357.21],
  ["M7", 68.960, 357.21], ["M7", 74.360, 357.21], ["M7", 79.760, 357.21], ["M7", 85.160, 357.21],
  ["M7", 90.560, 357.21], ["M7", 95.960, 357.21], ["M7", 101.360, 357.21], ["M7", 106.760, 357.21],
  ["M7", 112.160, 357.21], ["M7", 114.860, 357.21], ["M7", 117.560, 357.21], ["M7", 120.260, 357.21],
  ["M7", 122.960, 357.21], ["M7", 125.660, 357.21], ["M7", 128.360, 357.21], ["M7", 131.060, 357.21],
  ["M7", 133.760, 357.21], ["M7", 136.460, 357.21], ["M7", 139.160, 357.21], ["M7", 141.860, 357.21],
  ["M7", 144.560, 357.21], ["M7", 147.260, 357.21], ["M7", 149.960, 357.21], ["M7", 152.660, 357.21],
  ["M7", 155.360, 357.21], ["M7", 158.060, 357.21], ["M7", 160.760, 357.21], ["M7", 163.460, 357.21],
  ["M7", 166.160, 357.21], ["M7", 168.860, 357.21], ["M7", 171.560, 357.21], ["M7", 174.260, 357.21],
  ["M7", 176.960, 357.21], ["M7", 179.660, 357.21], ["M7", 182.360, 357.21], ["M7", 185.060, 357.21],
  ["M7", 187.760, 357.21], ["M7", 190.460, 357.21], ["M7", 193.160, 357.21], ["M7", 195.860, 357.21],
  ["M7", 198.560, 357.21], ["M7", 201.260, 357.21], ["M7", 203.960, 357.21], ["M7", 206.660, 357.21],
]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: bit 1 alone tells a transfer from idle and busy; sequential and non-sequential transfers are served alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has a field above bit 27"

# COMMITTED VIEWS
# The views kept in views/ against those that make views wrote from this build's final
# databases; make renew-views copies them after a layout change.
[[rebuilt]]
committed = "views/pktz_top/pktz_top.lef"
built = "build/views/pktz_top/pktz_top.lef"

[[rebuilt]]
committed = "views/pktz_top/pktz_top_*.lib"
built = "build/views/pktz_top/pktz_top_*.lib"

[[rebuilt]]
committed = "views/pktz_top/pktz_top_*.sdc"
built = "build/views/pktz_top/pktz_top_*.sdc"
