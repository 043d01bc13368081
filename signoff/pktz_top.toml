include = "signoff/pktz_top.limits.toml"
design = "designs/pktz_top.json"
patience = 3

[files]
synth = "build/pktz_top/synth/pktz_top.v"
def = "build/pktz_top/pktz_top_final.def"
gds = "build/pktz_top/pktz_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pktz_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pktz_top_shift.sdc"]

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
lib = { slow = "build/pktz_lane/views/pktz_lane_slow.lib", typical = "build/pktz_lane/views/pktz_lane_typical.lib", fast = "build/pktz_lane/views/pktz_lane_fast.lib" }

# CROSSINGS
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
# half of that). Each crossing with an M7 strap of the same rail is a feed point.
[power]
sources.VDD = [
  ["M7", 5.056, 13.23], ["M7", 15.856, 13.23], ["M7", 26.656, 13.23], ["M7", 37.456, 13.23],
  ["M7", 48.256, 13.23], ["M7", 59.056, 13.23], ["M7", 69.856, 13.23], ["M7", 80.656, 13.23],
  ["M7", 91.456, 13.23], ["M7", 102.256, 13.23], ["M7", 113.056, 13.23], ["M7", 123.856, 13.23],
  ["M7", 134.656, 13.23], ["M7", 145.456, 13.23], ["M7", 156.256, 13.23], ["M7", 167.056, 13.23],
  ["M7", 177.856, 13.23], ["M7", 188.656, 13.23], ["M7", 199.456, 13.23], ["M7", 5.056, 66.15],
  ["M7", 15.856, 66.15], ["M7", 26.656, 66.15], ["M7", 37.456, 66.15], ["M7", 48.256, 66.15],
  ["M7", 59.056, 66.15], ["M7", 69.856, 66.15], ["M7", 80.656, 66.15], ["M7", 91.456, 66.15],
  ["M7", 102.256, 66.15], ["M7", 113.056, 66.15], ["M7", 123.856, 66.15], ["M7", 134.656, 66.15],
  ["M7", 145.456, 66.15], ["M7", 156.256, 66.15], ["M7", 167.056, 66.15], ["M7", 177.856, 66.15],
  ["M7", 188.656, 66.15], ["M7", 199.456, 66.15], ["M7", 5.056, 119.07], ["M7", 15.856, 119.07],
  ["M7", 26.656, 119.07], ["M7", 37.456, 119.07], ["M7", 48.256, 119.07], ["M7", 59.056, 119.07],
  ["M7", 69.856, 119.07], ["M7", 80.656, 119.07], ["M7", 91.456, 119.07], ["M7", 102.256, 119.07],
  ["M7", 113.056, 119.07], ["M7", 123.856, 119.07], ["M7", 134.656, 119.07], ["M7", 145.456, 119.07],
  ["M7", 156.256, 119.07], ["M7", 167.056, 119.07], ["M7", 177.856, 119.07], ["M7", 188.656, 119.07],
  ["M7", 199.456, 119.07], ["M7", 5.056, 171.99], ["M7", 15.856, 171.99], ["M7", 26.656, 171.99],
  ["M7", 37.456, 171.99], ["M7", 48.256, 171.99], ["M7", 59.056, 171.99], ["M7", 69.856, 171.99],
  ["M7", 80.656, 171.99], ["M7", 91.456, 171.99], ["M7", 102.256, 171.99], ["M7", 113.056, 171.99],
  ["M7", 123.856, 171.99], ["M7", 134.656, 171.99], ["M7", 145.456, 171.99], ["M7", 156.256, 171.99],
  ["M7", 167.056, 171.99], ["M7", 177.856, 171.99], ["M7", 188.656, 171.99], ["M7", 199.456, 171.99],
  ["M7", 5.056, 224.91], ["M7", 15.856, 224.91], ["M7", 26.656, 224.91], ["M7", 37.456, 224.91],
  ["M7", 48.256, 224.91], ["M7", 59.056, 224.91], ["M7", 69.856, 224.91], ["M7", 80.656, 224.91],
  ["M7", 91.456, 224.91], ["M7", 102.256, 224.91], ["M7", 113.056, 224.91], ["M7", 123.856, 224.91],
  ["M7", 134.656, 224.91], ["M7", 145.456, 224.91], ["M7", 156.256, 224.91], ["M7", 167.056, 224.91],
  ["M7", 177.856, 224.91], ["M7", 188.656, 224.91], ["M7", 199.456, 224.91], ["M7", 5.056, 277.83],
  ["M7", 15.856, 277.83], ["M7", 26.656, 277.83], ["M7", 37.456, 277.83], ["M7", 48.256, 277.83],
  ["M7", 59.056, 277.83], ["M7", 69.856, 277.83], ["M7", 80.656, 277.83], ["M7", 91.456, 277.83],
  ["M7", 102.256, 277.83], ["M7", 113.056, 277.83], ["M7", 123.856, 277.83], ["M7", 134.656, 277.83],
  ["M7", 145.456, 277.83], ["M7", 156.256, 277.83], ["M7", 167.056, 277.83], ["M7", 177.856, 277.83],
  ["M7", 188.656, 277.83], ["M7", 199.456, 277.83], ["M7", 5.056, 330.75], ["M7", 15.856, 330.75],
  ["M7", 26.656, 330.75], ["M7", 37.456, 330.75], ["M7", 48.256, 330.75], ["M7", 59.056, 330.75],
  ["M7", 69.856, 330.75], ["M7", 80.656, 330.75], ["M7", 91.456, 330.75], ["M7", 102.256, 330.75],
  ["M7", 113.056, 330.75], ["M7", 123.856, 330.75], ["M7", 134.656, 330.75], ["M7", 145.456, 330.75],
  ["M7", 156.256, 330.75], ["M7", 167.056, 330.75], ["M7", 177.856, 330.75], ["M7", 188.656, 330.75],
  ["M7", 199.456, 330.75],
]
sources.VSS = [
  ["M7", 4.160, 39.69], ["M7", 14.960, 39.69], ["M7", 25.760, 39.69], ["M7", 36.560, 39.69],
  ["M7", 47.360, 39.69], ["M7", 58.160, 39.69], ["M7", 68.960, 39.69], ["M7", 79.760, 39.69],
  ["M7", 90.560, 39.69], ["M7", 101.360, 39.69], ["M7", 112.160, 39.69], ["M7", 122.960, 39.69],
  ["M7", 133.760, 39.69], ["M7", 144.560, 39.69], ["M7", 155.360, 39.69], ["M7", 166.160, 39.69],
  ["M7", 176.960, 39.69], ["M7", 187.760, 39.69], ["M7", 198.560, 39.69], ["M7", 4.160, 92.61],
  ["M7", 14.960, 92.61], ["M7", 25.760, 92.61], ["M7", 36.560, 92.61], ["M7", 47.360, 92.61],
  ["M7", 58.160, 92.61], ["M7", 68.960, 92.61], ["M7", 79.760, 92.61], ["M7", 90.560, 92.61],
  ["M7", 101.360, 92.61], ["M7", 112.160, 92.61], ["M7", 122.960, 92.61], ["M7", 133.760, 92.61],
  ["M7", 144.560, 92.61], ["M7", 155.360, 92.61], ["M7", 166.160, 92.61], ["M7", 176.960, 92.61],
  ["M7", 187.760, 92.61], ["M7", 198.560, 92.61], ["M7", 4.160, 145.53], ["M7", 14.960, 145.53],
  ["M7", 25.760, 145.53], ["M7", 36.560, 145.53], ["M7", 47.360, 145.53], ["M7", 58.160, 145.53],
  ["M7", 68.960, 145.53], ["M7", 79.760, 145.53], ["M7", 90.560, 145.53], ["M7", 101.360, 145.53],
  ["M7", 112.160, 145.53], ["M7", 122.960, 145.53], ["M7", 133.760, 145.53], ["M7", 144.560, 145.53],
  ["M7", 155.360, 145.53], ["M7", 166.160, 145.53], ["M7", 176.960, 145.53], ["M7", 187.760, 145.53],
  ["M7", 198.560, 145.53], ["M7", 4.160, 198.45], ["M7", 14.960, 198.45], ["M7", 25.760, 198.45],
  ["M7", 36.560, 198.45], ["M7", 47.360, 198.45], ["M7", 58.160, 198.45], ["M7", 68.960, 198.45],
  ["M7", 79.760, 198.45], ["M7", 90.560, 198.45], ["M7", 101.360, 198.45], ["M7", 112.160, 198.45],
  ["M7", 122.960, 198.45], ["M7", 133.760, 198.45], ["M7", 144.560, 198.45], ["M7", 155.360, 198.45],
  ["M7", 166.160, 198.45], ["M7", 176.960, 198.45], ["M7", 187.760, 198.45], ["M7", 198.560, 198.45],
  ["M7", 4.160, 251.37], ["M7", 14.960, 251.37], ["M7", 25.760, 251.37], ["M7", 36.560, 251.37],
  ["M7", 47.360, 251.37], ["M7", 58.160, 251.37], ["M7", 68.960, 251.37], ["M7", 79.760, 251.37],
  ["M7", 90.560, 251.37], ["M7", 101.360, 251.37], ["M7", 112.160, 251.37], ["M7", 122.960, 251.37],
  ["M7", 133.760, 251.37], ["M7", 144.560, 251.37], ["M7", 155.360, 251.37], ["M7", 166.160, 251.37],
  ["M7", 176.960, 251.37], ["M7", 187.760, 251.37], ["M7", 198.560, 251.37], ["M7", 4.160, 304.29],
  ["M7", 14.960, 304.29], ["M7", 25.760, 304.29], ["M7", 36.560, 304.29], ["M7", 47.360, 304.29],
  ["M7", 58.160, 304.29], ["M7", 68.960, 304.29], ["M7", 79.760, 304.29], ["M7", 90.560, 304.29],
  ["M7", 101.360, 304.29], ["M7", 112.160, 304.29], ["M7", 122.960, 304.29], ["M7", 133.760, 304.29],
  ["M7", 144.560, 304.29], ["M7", 155.360, 304.29], ["M7", 166.160, 304.29], ["M7", 176.960, 304.29],
  ["M7", 187.760, 304.29], ["M7", 198.560, 304.29], ["M7", 4.160, 357.21], ["M7", 14.960, 357.21],
  ["M7", 25.760, 357.21], ["M7", 36.560, 357.21], ["M7", 47.360, 357.21], ["M7", 58.160, 357.21],
  ["M7", 68.960, 357.21], ["M7", 79.760, 357.21], ["M7", 90.560, 357.21], ["M7", 101.360, 357.21],
  ["M7", 112.160, 357.21], ["M7", 122.960, 357.21], ["M7", 133.760, 357.21], ["M7", 144.560, 357.21],
  ["M7", 155.360, 357.21], ["M7", 166.160, 357.21], ["M7", 176.960, 357.21], ["M7", 187.760, 357.21],
  ["M7", 198.560, 357.21],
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
