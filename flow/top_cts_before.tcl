source $::env(DESIGN_DIR)/cts_setup.tcl
source $::env(DESIGN_DIR)/repair_args.tcl

# CLOCK ROOTS AND LANE PINS BEFORE THE TREE
# The scan clock mux of clk_line goes to the west mouth of the channel that the clk_line port
# faces, and the two divider gates beside it. The lanes' clk_line pins leave the root net while
# the tree builder works, because they hang on a trunk of their own (flow/top_clock_tree.tcl).
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc load_insts {net} {
  lsort -unique [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
}

# ROOT MUX
set port_net [[$block findBTerm clk_line] getNet]
set root_mux [load_insts $port_net]
if {[llength $root_mux] != 1} {
  error "clk_line reaches [llength $root_mux] cells, not the scan clock mux alone"
}
set root_net [output_net $root_mux]

# CHANNEL MOUTH
# The port sits between the lane above it and the lane below it.
set lanes [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "pktz_lane" ? $inst : [continue]} }]
set port_y [[[$block findBTerm clk_line] getBBox] yMin]
set above ""
set below ""
foreach lane $lanes {
  set box [$lane getBBox]
  if {[$box yMin] >= $port_y && ($above eq "" || [$box yMin] < [[$above getBBox] yMin])} {
    set above $lane
  }
  if {[$box yMax] <= $port_y && ($below eq "" || [$box yMax] > [[$below getBBox] yMax])} {
    set below $lane
  }
}
if {$above eq "" || $below eq ""} {
  error "the clk_line port does not face a channel between two lanes"
}
set channel_y [expr {([[$above getBBox] yMin] + [[$below getBBox] yMax]) / 2}]
set lane_west [[$above getBBox] xMin]

# Rows stop 2.16 um short of the lanes.
set mouth_x [expr {$lane_west - round(3.0 * $microns)}]
set ::clock_mouth [list $mouth_x $channel_y]
puts [format "clk_line channel between %s and %s, mouth at %.2f %.2f" [$above getName] [$below getName] \
  [expr {$mouth_x / $microns}] [expr {$channel_y / $microns}]]

# ROOT CELLS
# The mux, its select inverter and the divider gates, east to west at the mouth.
set root_cells [list $root_mux]
foreach iterm [$root_mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $port_net} {
    set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
    if {$driver ne "" && [string match INV* [[$driver getMaster] getName]] && [llength [load_insts $net]] == 1} {
      lappend root_cells $driver
    }
  }
}
foreach inst [load_insts $root_net] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend root_cells $inst
  }
}
set x $mouth_x
foreach inst $root_cells {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x [expr {$channel_y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  puts [format "%s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $microns}] [expr {$channel_y / $microns}]]
}

# LANE PORT CLOCK CELLS
# Each lane's port clock mux and gate (clkrst's g_lane) go beside that lane's clk_line pin, west of
# the trunk, where they will hang on the lane's tap, so that the tree builder builds their branch
# from there.
foreach iterm [$root_net getITerms] {
  set mux [$iterm getInst]
  if {![$iterm isInputSignal] || $mux eq $root_mux || ![string match AO22* [[$mux getMaster] getName]]} continue
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$mux getName] -> index]} continue
  set lane [$block findInst u_lane$index]
  set gate ""
  foreach load [[output_net $mux] getITerms] {
    if {[$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} { set gate [$load getInst] }
  }
  if {$lane eq "NULL" || $gate eq ""} {
    error "[$mux getName] has no lane u_lane$index or no clock gate after it"
  }
  set y [lindex [[$lane findITerm clk_line] getAvgXY] 2]
  set x [expr {$mouth_x - round(4.0 * $microns)}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  $gate setLocation [expr {$x - round(2.0 * $microns)}] $y
  $gate setPlacementStatus PLACED

  # The mux's select inverter goes with it: placed by its logic, one drove 97 um of wire and broke
  # the slew limit at the mux (0.322 ns at SS).
  foreach input [$mux getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL"} continue
    set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
    if {$driver ne "" && [string match INV* [[$driver getMaster] getName]] && [llength [load_insts $net]] == 1} {
      $driver setLocation $x [expr {$y + [[$mux getMaster] getHeight]}]
      $driver setPlacementStatus PLACED
    }
  }
}

# LANE PINS OFF THE ROOT
set ::lane_clock_pins {}
foreach lane [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} $lanes] {
  set pin [$lane findITerm clk_line]
  if {[$pin getNet] ne $root_net} {
    error "[$lane getName]/clk_line is not on the clk_line root net"
  }
  $pin disconnect
  lappend ::lane_clock_pins $pin
}

# FORWARDED CLOCK OFF THE TREE
# s_axis_aclk leaves the clk_half tree until its own driver goes in after the tree, so the tree
# builder does not take the port for a sink. A port buffer from placement goes.
set forwarded [$block findBTerm s_axis_aclk]
if {$forwarded ne "NULL"} {
  set net [$forwarded getNet]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength [$net getITerms]] == 1 && [llength $drivers] == 1 && [string match BUF* [[$drivers getMaster] getName]]} {
    puts "[$drivers getName] taken off s_axis_aclk"
    odb::dbInst_destroy $drivers
  } else {
    $forwarded disconnect
    $forwarded connect [odb::dbNet_create $block s_axis_aclk_pin]
  }
}

set ::clock_root_net $root_net
set ::clock_port_net $port_net

# The later legalizations would pull the root cells toward their logic, so once legal they stay.
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}
