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
# The chip feeds the block from its bumps, through its own grid above M7. Each rail has a bump
# every 54 um across and 50.4 um along the lane column, the two rails offset by half a pitch, and
# each bump is one feed point on the M7 strap of its rail beneath it: 28 points a rail.
[power]
sources.VDD = [
  ["M7", 26.656, 25.2], ["M7", 80.656, 25.2], ["M7", 134.656, 25.2], ["M7", 188.656, 25.2],
  ["M7", 26.656, 75.6], ["M7", 80.656, 75.6], ["M7", 134.656, 75.6], ["M7", 188.656, 75.6],
  ["M7", 26.656, 126.0], ["M7", 80.656, 126.0], ["M7", 134.656, 126.0], ["M7", 188.656, 126.0],
  ["M7", 26.656, 176.4], ["M7", 80.656, 176.4], ["M7", 134.656, 176.4], ["M7", 188.656, 176.4],
  ["M7", 26.656, 226.8], ["M7", 80.656, 226.8], ["M7", 134.656, 226.8], ["M7", 188.656, 226.8],
  ["M7", 26.656, 277.2], ["M7", 80.656, 277.2], ["M7", 134.656, 277.2], ["M7", 188.656, 277.2],
  ["M7", 26.656, 327.6], ["M7", 80.656, 327.6], ["M7", 134.656, 327.6], ["M7", 188.656, 327.6],
]
sources.VSS = [
  ["M7", 4.16, 50.4], ["M7", 58.16, 50.4], ["M7", 112.16, 50.4], ["M7", 166.16, 50.4],
  ["M7", 4.16, 100.8], ["M7", 58.16, 100.8], ["M7", 112.16, 100.8], ["M7", 166.16, 100.8],
  ["M7", 4.16, 151.2], ["M7", 58.16, 151.2], ["M7", 112.16, 151.2], ["M7", 166.16, 151.2],
  ["M7", 4.16, 201.6], ["M7", 58.16, 201.6], ["M7", 112.16, 201.6], ["M7", 166.16, 201.6],
  ["M7", 4.16, 252.0], ["M7", 58.16, 252.0], ["M7", 112.16, 252.0], ["M7", 166.16, 252.0],
  ["M7", 4.16, 302.4], ["M7", 58.16, 302.4], ["M7", 112.16, 302.4], ["M7", 166.16, 302.4],
  ["M7", 4.16, 352.8], ["M7", 58.16, 352.8], ["M7", 112.16, 352.8], ["M7", 166.16, 352.8],
]
