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

# MEMORY CLOCK PINS EARLY
# The memories' 50 ps hold time is more than a register's clock-to-output and wire at FF, so a
# memory clocked with its registers needs hold buffers on its inputs. Each memory clock pin's leaf
# buffer, which drives that pin alone, is therefore hung one level higher on its branch where the
# pin lands less than 20 ps before the mean clock of the registers that feed it at FF. The leaf
# stays beside the memory. The read path pays for it out of the setup slack from the address
# register to the memory (Buffer read in the specification). The scan chains are ordered after
# this, on the final tree.
set memory_aim_ps 20.0
set ::memory_windows {
  fakeram {fast {0.0 60.0} slow {0.0 120.0}}
  fakeregfile {fast {-10.0 60.0} slow {-10.0 120.0}}
}

# A memory's clock pins by leaf net, each with the input pins that it times.
proc memory_clock_nets {} {
  set nets {}
  foreach pin [get_pins -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk}] {
    set name [get_full_name $pin]
    set iterm [[ord::get_db_block] findITerm $name]
    dict lappend nets [[$iterm getNet] getName] $name
  }
  return $nets
}

proc memory_timed_inputs {clock_pin} {
  set memory [file dirname $clock_pin]
  switch -- [file tail $clock_pin] {
    clk { set pattern * }
    wclk { set pattern w* }
    rclk { set pattern r* }
  }
  lmap pin [get_pins -of_objects [get_cells $memory] -filter "direction == input"] {
    expr {![get_property $pin is_clock] && [string match $pattern [get_property $pin lib_pin_name]] ? $pin : [continue]}
  }
}

# The clock pins of the registers whose paths end at the given pins.
proc memory_register_pins {inputs} {
  set found {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set inst [get_property $start instance]
    if {![get_property $inst is_sequential]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set found [get_full_name $pin] 1
      }
    }
  }
  if {![dict size $found]} {
    error "no register feeds [get_full_name [lindex $inputs 0]]"
  }
  dict keys $found
}

proc net_registers {pins} {
  memory_register_pins [concat {*}[lmap pin $pins { memory_timed_inputs $pin }]]
}

proc memory_earliness {pin registers corner} {
  expr {[mean [lmap register $registers { clock_arrival $register $corner }]] - [clock_arrival $pin $corner]}
}

proc input_iterm {inst} {
  lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0
}

proc memory_window {pins corner} {
  set master [get_property [get_cells [file dirname [lindex $pins 0]]] ref_name]
  dict get $::memory_windows [lindex [split $master _] 0] $corner
}

proc in_window {value pins corner} {
  lassign [memory_window $pins $corner] earliest_ps latest_ps
  expr {$value >= $earliest_ps && $value <= $latest_ps}
}

# A tree buffer left with no load by a memory's move goes, with its net.
proc drop_if_unloaded {net} {
  if {![llength [load_iterms $net]]} {
    set driver [[driver_iterm $net] getInst]
    puts "[$driver getName] drove only memory leaves and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# A memory's leaf buffer is moved onto the input net of the buffer above it.
proc hang_leaf_higher {net_name pins} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set leaf [[driver_iterm $net] getInst]
  if {[llength [load_iterms $net]] != [llength $pins] || ![string match BUF* [[$leaf getMaster] getName]]} {
    error "[join $pins {, }] not alone on a leaf buffer"
  }
  set leaf_input [input_iterm $leaf]
  set parent [[driver_iterm [$leaf_input getNet]] getInst]
  if {![string match BUF* [[$parent getMaster] getName]]} {
    error "[join $pins {, }]: [$parent getName] above the leaf is no buffer"
  }
  $leaf_input disconnect
  $leaf_input connect [[input_iterm $parent] getNet]
  puts "[join $pins {, }]: leaf [$leaf getName] hung above [$parent getName]"
  drop_if_unloaded [output_net $parent]
}

# One level for every memory short of the aim. A leaf hung higher adds its pin and its wire to
# the memory to a net of the register tree, which moves every register below that net: every
# memory hung up to four levels took 297 more hold endpoints than the tree as built (mem-try3),
# and a second level for the two queue tables alone put two buffer macros back behind their
# registers (mem-try5).
dict for {net_name pins} [memory_clock_nets] {
  set earliness [memory_earliness [lindex $pins 0] [net_registers $pins] fast]
  puts [format "%s: %.1f ps before its registers at FF" [join $pins {, }] $earliness]
  if {$earliness < $memory_aim_ps} {
    hang_leaf_higher $net_name $pins
  }
}
estimate_parasitics -placement

# NET BY ARRIVAL
# A memory that one level leaves behind the floor of its window at FF takes instead the net of its
# registers' own tree, within 80 um of its leaf buffer, that brings it nearest the aim. A second
# level on its own branch ends far from the memory, and its wire cost more than the level saved
# (six memories 3 to 9 ps later, pf-cts-3). The four nets whose arrival predicts the aim best are
# tried with the wires estimated, and the leaf stays where it is if none reaches the floor.
proc tree_nets {register_pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin $register_pins {
    set net [[$block findITerm $pin] getNet]
    while {![dict exists $nets [$net getName]]} {
      set driver [driver_iterm $net]
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      dict set nets [$net getName] "[$inst getName]/[[$driver getMTerm] getName]"
      set net [[input_iterm $inst] getNet]
    }
  }
  return $nets
}

proc move_leaf {leaf net} {
  set leaf_input [input_iterm $leaf]
  $leaf_input disconnect
  $leaf_input connect $net
  estimate_parasitics -placement
}

dict for {net_name pins} [memory_clock_nets] {
  set registers [net_registers $pins]
  set earliness [memory_earliness [lindex $pins 0] $registers fast]
  if {$earliness >= [lindex [memory_window $pins fast] 0]} continue
  puts [format "%s: %.1f ps before its registers at FF after one level" [join $pins {, }] $earliness]
  set leaf [[driver_iterm [$block findNet $net_name]] getInst]
  set home [[input_iterm $leaf] getNet]
  set home_pin "[[[driver_iterm $home] getInst] getName]/[[[driver_iterm $home] getMTerm] getName]"
  set home_arrival [clock_arrival $home_pin fast]
  lassign [[$leaf getBBox] xMin] leaf_x
  set leaf_y [[$leaf getBBox] yMin]
  set guesses {}
  dict for {candidate driver_pin} [tree_nets $registers] {
    if {$candidate eq [$home getName]} continue
    set driver [[driver_iterm [$block findNet $candidate]] getInst]
    set distance [expr {(abs([[$driver getBBox] xMin] - $leaf_x) + abs([[$driver getBBox] yMin] - $leaf_y)) / double($::microns)}]
    if {$distance > 80.0} continue
    if {[catch {clock_arrival $driver_pin fast} arrival]} {
      puts "$candidate: no arrival at $driver_pin ($arrival)"
      continue
    }
    set guess [expr {$earliness + $home_arrival - $arrival}]
    puts [format "%s: %s at %.1f um would give %.1f ps at FF" [join $pins {, }] $candidate $distance $guess]
    if {![in_window $guess $pins fast]} continue
    lappend guesses [list $candidate [expr {abs($guess - $memory_aim_ps)}]]
  }
  set best {}
  set best_gap inf
  foreach guess [lrange [lsort -real -index 1 $guesses] 0 3] {
    set candidate [lindex $guess 0]
    move_leaf $leaf [$block findNet $candidate]
    set fast [memory_earliness [lindex $pins 0] $registers fast]
    set slow [memory_earliness [lindex $pins 0] $registers slow]
    puts [format "%s: on %s %.1f ps at FF, %.1f ps at SS" [join $pins {, }] $candidate $fast $slow]
    if {[in_window $fast $pins fast] && [in_window $slow $pins slow] && abs($fast - $memory_aim_ps) < $best_gap} {
      set best $candidate
      set best_gap [expr {abs($fast - $memory_aim_ps)}]
    }
  }
  if {$best eq ""} {
    move_leaf $leaf $home
    puts "[join $pins {, }]: no net of its registers' tree reaches the floor"
    continue
  }
  move_leaf $leaf [$block findNet $best]
  puts "[join $pins {, }]: leaf [$leaf getName] on $best"
  drop_if_unloaded $home
}
detailed_placement
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  dict for {net_name pins} [memory_clock_nets] {
    puts [format "%s %s: %.1f ps before its registers before the repair" $corner [join $pins {, }] \
      [memory_earliness [lindex $pins 0] [net_registers $pins] $corner]]
  }
}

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
# Each buffer macro's clock pin must land 0 to 60 ps before the mean clock of the registers that
# feed it at FF, and 0 to 120 ps before it at SS. A register file's pin may land up to 10 ps after
# its registers: the two queue tables share a branch with two buffer macros, and a second level up
# for them puts those back behind their registers (mem-try5). Each lane's clk_line pin, a sink
# whose insertion is the latency of the lane's timing view, must land within 30 ps of the mean
# arrival of the top's registers at every corner. The forwarded clock must land within 50 ps of
# the ingress port registers at its pin.
set faults {}
foreach corner $::env(CORNERS) {
  set lane_latency [view_latency $corner]
  set line_mean [mean [lmap pin $line_registers { clock_arrival $pin $corner }]]
  dict for {net_name pins} [memory_clock_nets] {
    lassign [memory_window $pins $corner] earliest_ps latest_ps
    set earliness [memory_earliness [lindex $pins 0] [net_registers $pins] $corner]
    puts [format "%s %s %.1f ps before its registers' mean" $corner [join $pins {, }] $earliness]
    if {$earliness < $earliest_ps || $earliness > $latest_ps} {
      lappend faults "$corner [join $pins {, }] [format %.1f $earliness] ps before its registers, outside $earliest_ps to $latest_ps ps"
    }
  }
  foreach pin [get_pins -hierarchical u_lane*/clk_line] {
    set arrival [expr {[clock_arrival [get_full_name $pin] $corner] + $lane_latency}]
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
