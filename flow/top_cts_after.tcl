source $::env(DESIGN_DIR)/top_clock_tree.tcl

# PORT BUDGETS ON THE TREE
# The constraints count port delays from the registers' mean clock arrival, which exists only once
# the tree is built, so they are read again before the repair. The shift scenes join them.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
set hclk_registers [lmap pin [all_registers -edge_triggered -clock_pins -clock [get_clocks hclk]] { get_full_name $pin }]
set line_registers [line_registers]
source $::env(DESIGN_DIR)/shift_mode.tcl
source $::env(DESIGN_DIR)/../tools/crosstalk_off.tcl
estimate_parasitics -placement

# SCAN CLOCK INTO THE HCLK MUX
# In shift both trees hang on the scan clock hub, and the hclk tree is the shorter one. Buffers
# go before the hclk mux's scan input, spread evenly from the hub to the mux so that no wire of
# the chain is long, until the hclk registers' mean comes nearest the line registers' at both
# corners.
proc shift_gap {hclk_registers line_registers} {
  set_mode shift
  set worst 0.0
  foreach corner {shift_slow shift_fast} {
    set hclk_time [mean [lmap pin $hclk_registers { clock_arrival $pin $corner }]]
    set line_time [mean [lmap pin $line_registers { clock_arrival $pin $corner }]]
    puts [format "%s: hclk registers %.1f ps, line registers %.1f ps" $corner $hclk_time $line_time]
    if {abs($line_time - $hclk_time) > abs($worst)} {
      set worst [expr {$line_time - $hclk_time}]
    }
  }
  set_mode func
  return $worst
}

proc spread_chain {chain from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set count [llength $chain]
  set step 0
  foreach inst $chain {
    incr step
    set share [expr {double($step) / ($count + 1)}]
    $inst setLocation [expr {round($from_x + ($to_x - $from_x) * $share)}] [expr {round($from_y + ($to_y - $from_y) * $share)}]
  }
}

set hub_xy [list [[$::hclk_scan_hub getBBox] xMin] [[$::hclk_scan_hub getBBox] yMin]]
set mux_xy [list [[$::hclk_mux getBBox] xMin] [[$::hclk_mux getBBox] yMin]]
set chain {}
while 1 {
  puts "[llength $chain] buffers before the hclk mux"
  set gap [shift_gap $hclk_registers $line_registers]
  if {[llength $chain] > 0 && abs($gap) >= abs($gap_before)} {
    take_back [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    spread_chain $chain $hub_xy $mux_xy
    break
  }
  if {$gap <= 0 || [llength $chain] >= 40} {
    break
  }
  set gap_before $gap
  lappend chain [buffer_before $::hclk_scan_pins BUFx4_ASAP7_75t_R [expr {[lindex $mux_xy 0] / $::microns}] \
    [expr {[lindex $mux_xy 1] / $::microns}] clk_scan_hclk]
  spread_chain $chain $hub_xy $mux_xy
  estimate_parasitics -placement
}
puts "[llength $chain] buffers before the hclk mux"
detailed_placement
hold_structure
estimate_parasitics -placement

# SCAN CHAIN ORDER
# The hclk buffers above move that whole tree against the line trees, and no chain holds flops of
# both, so the order reads the same arrivals either way; it comes after them to read the final tree.
source $::env(DESIGN_DIR)/scan_reorder.tcl

# STREAM HOLD CREDIT
source $::env(DESIGN_DIR)/port_hold_credit.tcl
top_port_hold_credit

# REPAIR
repair_on_tree

# MACRO CLOCK PINS
# The memories' clock pins are sinks of the register tree, and each lane's clk_line pin a sink
# whose insertion is the latency of the lane's timing view. Each must land within 30 ps of the
# mean arrival of the top's registers at every corner, the lanes counted with that latency. The
# forwarded clock must land within 50 ps of the ingress port registers at its pin.
set faults {}
foreach corner $::env(CORNERS) {
  set lane_latency [view_latency $corner]
  set line_mean [mean [lmap pin $line_registers { clock_arrival $pin $corner }]]
  foreach pin [get_pins -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk u_lane*/clk_line}] {
    set arrival [clock_arrival [get_full_name $pin] $corner]
    if {[string match *clk_line [get_full_name $pin]]} {
      set arrival [expr {$arrival + $lane_latency}]
    }
    set offset [expr {$arrival - $line_mean}]
    puts [format "%s %s %.1f ps from the line registers' mean" $corner [get_full_name $pin] $offset]
    if {abs($offset) > 30.0} {
      lappend faults "$corner [get_full_name $pin] [format %.1f $offset] ps from the registers"
    }
  }
  if {$::forwarded_port ne "NULL"} {
    set offset [expr {[clock_arrival s_axis_aclk $corner] - [mean [lmap pin $::ingress_clock_pins { clock_arrival $pin $corner }]]}]
    puts [format "%s s_axis_aclk %.1f ps from the ingress port registers' mean" $corner $offset]
    if {abs($offset) > 50.0} {
      lappend faults "$corner s_axis_aclk [format %.1f $offset] ps from the ingress port registers"
    }
  }
}
if {[llength $faults]} {
  error "clock pins off the register tree:\n[join $faults \n]"
}
