# CLOCK STRUCTURE AROUND THE TREE
# The tree builder has built the top's own tree with the lanes' clk_line pins and s_axis_aclk
# taken off the clock nets (flow/top_cts_before.tcl); what it cannot build goes in here.
set block [ord::get_db_block]
set ::microns [expr {double([$block getDbUnitsPerMicron])}]
set microns $::microns
set corners $::env(CORNERS)

proc pin_y {iterm} {
  lindex [$iterm getAvgXY] 2
}

# One buffer before the given pins, at a spot in microns, its net on M4 to M6 so that the
# estimates price it as it will be routed. hold_structure keeps every such buffer from the repairs
# once the structure stands.
proc buffer_before {pins cell x y name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins { pin_name $pin }] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set_net_routing -layers M4-M6 [get_nets [[output_net $inst] getName]]
  lappend ::clock_structure $inst
  return $inst
}

proc hold_structure {} {
  foreach inst $::clock_structure {
    set_dont_touch [get_cells [$inst getName]]
    $inst setPlacementStatus FIRM
  }
}

# Takes back a buffer that buffer_before put in.
proc take_back {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach load [load_iterms $output] {
    $load disconnect
    $load connect $input
  }
  set ::clock_structure [lsearch -all -inline -not -exact $::clock_structure $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Midway between the early and the late arrival of a rising clock edge at a pin.
proc clock_arrival {pin corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    error "$pin has no rising clock arrival at the $corner corner"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

# The lane's clock latency from its timing view, midway between early and late, at a mean input
# slew.
proc view_latency {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *pktz_lane_$corner.lib $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set latencies [regexp -all -inline {timing_type : m[ai][xn]_clock_tree_path;[^v]*values\("([0-9.]+),([0-9.]+),([0-9.]+),([0-9.]+)} $text]
      if {[llength $latencies] < 10} {
        error "no clock tree latency in $lib"
      }
      # At an input slew of 10 ps, the third entry, on the rising min and max rows.
      return [expr {([lindex $latencies 3] + [lindex $latencies 8]) / 2}]
    }
  }
  error "no lane view for the $corner corner"
}

# Every eighth of the clock pins of the top's own kit registers on the three line clocks, which
# gives their mean arrival to well under a picosecond. Memories, lanes and clock gates are left out.
proc line_registers {} {
  set pins {}
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks {clk_line clk_half clk_qtr}]] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match *_ASAP7_75t_* $cell] && ![string match ICG* $cell] && [incr count] % 8 == 0} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

set ::clock_structure {}
set root_net $::clock_root_net
set port_net $::clock_port_net
set root_mux [[driver_iterm $root_net] getInst]
lassign $::clock_mouth mouth_x mouth_y
set mouth_x [expr {$mouth_x / $microns}]
set mouth_y [expr {$mouth_y / $microns}]

# PORT WIRE
# The tree builder buffers the port wire, which has no rows under it until the channel's mouth.
# Those buffers go, and the wire runs alone on M6 and M7 at twice the spacing. The rule keeps the
# layers' own width: the kit's width tables on M2 to M6 have no double width, so the router drops
# a wide rule there to tapers, and the port's driver sees only more capacitance on a wider wire.
while {[set loads [load_iterms $port_net]] ne "" && [lsearch -exact [lmap iterm $loads { $iterm getInst }] $root_mux] < 0} {
  foreach iterm $loads {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "[$buffer getName] stands between the clk_line port and its mux"
    }
    set out [output_net $buffer]
    foreach load [load_iterms $out] {
      $load disconnect
      $load connect $port_net
    }
    puts "[$buffer getName] taken off the clk_line port wire"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
}
create_ndr -name clock_wide_space -spacing *2
assign_ndr -ndr clock_wide_space -net [$port_net getName]
set_net_routing -layers M6-M7 [get_nets [$port_net getName]]

# LANE TRUNK
# Along the lanes' west face: one buffer at the mouth, one at the middle of each half of the lane
# column, and one tap for each lane beside its pin, so every lane pin sees the same cells and
# nearly the same wire. The trunk takes the port wire's rule, and M7 for its long upright runs.
set lane_pins $::lane_clock_pins
foreach pin $lane_pins {
  $pin connect $root_net
}
set ::trunk_x [expr {$mouth_x - 1.0}]

proc trunk_level {pins level name x} {
  set cells {BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
  if {$level == 0} {
    set y [expr {[lindex $::clock_mouth 1] / $::microns}]
  } else {
    set y [mean [lmap pin $pins { expr {[pin_y $pin] / $::microns} }]]
  }
  set buffer [buffer_before $pins [lindex $cells $level] $x $y ${name}_$level]
  if {[llength $pins] == 1} {
    return $buffer
  }
  if {$level == 0} {
    set half [expr {[llength $pins] / 2}]
    trunk_level [lrange $pins 0 [expr {$half - 1}]] 1 $name $x
    trunk_level [lrange $pins $half end] 1 $name $x
  } else {
    foreach pin $pins {
      trunk_level [list $pin] 2 $name $x
    }
  }
  return $buffer
}

set trunk_root [trunk_level $lane_pins 0 clk_trunk $::trunk_x]
foreach inst $::clock_structure {
  set net [output_net $inst]
  assign_ndr -ndr clock_wide_space -net [$net getName]
  set_net_routing -layers M4-M7 [get_nets [$net getName]]
}
foreach pin $lane_pins {
  puts "[[$pin getInst] getName]/clk_line tapped from [[[driver_iterm [$pin getNet]] getInst] getName]"
}
detailed_placement
estimate_parasitics -placement

# LANE PORT CLOCKS
# Each lane's port registers at the top hang on a scan clock mux and a clk_qtr gate of their own
# (clkrst's g_lane), which the tree builder took for a branch of the root. The mux moves to the
# tap that feeds the lane's clk_line pin, with the gate beside it, so that both ends of a boundary
# path share the trunk. Buffers between mux and gate then bring the port registers' mean to the
# lane's registers at the slow corner, which the lanes' pins reach with their view's latency.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[$iterm isClocked]} {
      lappend sinks [pin_name $iterm]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [output_net $inst]]
    }
  }
  return $sinks
}

set ::lane_ports {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set mux [[driver_iterm [[$inst findITerm CLK] getNet]] getInst]
  if {$mux eq $root_mux || ![string match AO22* [[$mux getMaster] getName]]} continue
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "[$inst getName] is a clock gate behind a mux other than the root's, but of no lane"
  }
  set lane_pin ""
  foreach pin $lane_pins {
    if {[[$pin getInst] getName] eq "u_lane$index"} { set lane_pin $pin }
  }
  if {$lane_pin eq ""} {
    error "no lane u_lane$index for the port clock gate [$inst getName]"
  }
  dict set ::lane_ports $index [list $mux $inst $lane_pin]
}
if {[dict size $::lane_ports] != [llength $lane_pins]} {
  error "[dict size $::lane_ports] lane port clock gates for [llength $lane_pins] lanes"
}

dict for {index parts} $::lane_ports {
  lassign $parts mux gate lane_pin
  set func_pin [$mux findITerm A1]
  set old_net [$func_pin getNet]
  $func_pin disconnect
  $func_pin connect [$lane_pin getNet]
  # The builder's buffer that fed the mux alone goes with it.
  if {![llength [load_iterms $old_net]]} {
    set old_driver [[driver_iterm $old_net] getInst]
    if {[string match BUF* [[$old_driver getMaster] getName]]} {
      puts "[$old_driver getName] taken off with the port clock mux of u_lane$index"
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
    }
  }
  set y [expr {[pin_y $lane_pin] / $microns}]
  set x [expr {$::trunk_x - 2.0}]
  $mux setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
  $mux setPlacementStatus PLACED
  $gate setLocation [expr {round(($x - 2.0) * $microns)}] [expr {round($y * $microns)}]
  $gate setPlacementStatus PLACED
  lappend ::clock_structure $mux $gate
  dict set lane_sinks $index [clock_sinks [output_net $gate]]
  puts "u_lane$index port clock: [$mux getName] on [[$lane_pin getNet] getName], [llength [dict get $lane_sinks $index]] registers"
}
detailed_placement
estimate_parasitics -placement

set lane_latency [view_latency slow]
set port_delays [dict map {index parts} $::lane_ports { list }]
set port_gap [dict create]
set settled {}
while {[llength $settled] < [dict size $::lane_ports]} {
  dict for {index parts} $::lane_ports {
    if {$index in $settled} continue
    lassign $parts mux gate lane_pin
    set lane_time [expr {[clock_arrival [pin_name $lane_pin] slow] + $lane_latency}]
    set top_time [mean [lmap pin [dict get $lane_sinks $index] { clock_arrival $pin slow }]]
    set gap [expr {$lane_time - $top_time}]
    set count [llength [dict get $port_delays $index]]
    puts [format "slow: u_lane%d registers %.1f ps, its port registers %.1f ps, %d delay buffers" $index $lane_time $top_time $count]
    if {$count > 0 && abs($gap) >= abs([dict get $port_gap $index])} {
      take_back [lindex [dict get $port_delays $index] end]
      dict set port_delays $index [lrange [dict get $port_delays $index] 0 end-1]
      lappend settled $index
      continue
    }
    if {$gap <= 0 || $count >= 12} {
      lappend settled $index
      continue
    }
    dict set port_gap $index $gap
    set spot [$gate getLocation]
    dict lappend port_delays $index [buffer_before [list [$gate findITerm CLK]] BUFx4_ASAP7_75t_R \
      [expr {[lindex $spot 0] / $microns - 1.0}] [expr {[lindex $spot 1] / $microns}] clk_port_delay]
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
foreach corner $corners {
  dict for {index parts} $::lane_ports {
    lassign $parts mux gate lane_pin
    set lane_time [expr {[clock_arrival [pin_name $lane_pin] $corner] + [view_latency $corner]}]
    set top_time [mean [lmap pin [dict get $lane_sinks $index] { clock_arrival $pin $corner }]]
    puts [format "%s: u_lane%d registers %.1f ps, its port registers %.1f ps, %d delay buffers" $corner $index \
      $lane_time $top_time [llength [dict get $port_delays $index]]]
  }
}

# TOP REGISTERS LINED UP WITH THE LANES
# The lanes' registers come their view's latency after the lanes' pins. A chain of buffers goes
# between the mux and whichever side is early: the builder's first level, under which the top's
# own tree, the divider gates and the memories hang, or the trunk's root. It grows one buffer at a
# time while each brings the two means nearer at the slow corner.
set registers [line_registers]
set trunk_input [$trunk_root findITerm A]
set core_loads [lsearch -all -inline -not -exact [load_iterms $root_net] $trunk_input]
set delay_cell BUFx4_ASAP7_75t_R
set delay_count 0
set early_side ""
while 1 {
  set lane_time [mean [lmap pin $lane_pins { clock_arrival [pin_name $pin] slow }]]
  set lane_time [expr {$lane_time + [view_latency slow]}]
  set top_time [mean [lmap pin $registers { clock_arrival $pin slow }]]
  set gap [expr {$lane_time - $top_time}]
  puts [format "slow: lanes' registers %.1f ps, top's registers %.1f ps, %d delay buffers" $lane_time $top_time $delay_count]
  if {$delay_count > 0 && abs($gap) >= abs($gap_before)} {
    take_back $delay
    incr delay_count -1
    break
  }
  if {$early_side eq ""} {
    set early_side [expr {$gap > 0 ? "top" : "lanes"}]
  }
  if {$delay_count >= 40 || ($early_side eq "top" && $gap <= 0) || ($early_side eq "lanes" && $gap >= 0)} {
    break
  }
  set gap_before $gap
  if {$early_side eq "top"} {
    set delay [buffer_before $core_loads $delay_cell [expr {$mouth_x - 4.0}] $mouth_y clk_core_delay]
  } else {
    set delay [buffer_before [list $trunk_input] $delay_cell [expr {$mouth_x - 4.0}] $mouth_y clk_trunk_delay]
  }
  incr delay_count
  estimate_parasitics -placement
}
puts "$delay_count delay buffers before the $early_side side"
detailed_placement
estimate_parasitics -placement
foreach corner $corners {
  set lane_time [expr {[mean [lmap pin $lane_pins { clock_arrival [pin_name $pin] $corner }]] + [view_latency $corner]}]
  set top_time [mean [lmap pin $registers { clock_arrival $pin $corner }]]
  set pin_times [lmap pin $lane_pins { clock_arrival [pin_name $pin] $corner }]
  puts [format "%s: lane pins %.1f to %.1f ps, lanes' registers %.1f ps, top's registers %.1f ps" $corner \
    [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $lane_time $top_time]
}

# SCAN CLOCK
# From its port on the north edge the scan clock runs on two repeaters to a hub beside the clk_line
# mux, which feeds that mux, a copy of the lane trunk to the lanes' scan_clk pins, and the hclk
# mux. Each lane's scan_clk pin thus lands where its clk_line pin does in shift. The hclk mux's
# input gets its delay later, once the shift constraints are loaded (flow/top_cts_after.tcl).
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set line_scan_pins {}
set hclk_scan_pins {}
set lane_scan_pins {}
set port_muxes [dict map {index parts} $::lane_ports { lindex $parts 0 }]
foreach iterm [load_iterms $scan_net] {
  set inst [$iterm getInst]
  if {$inst eq $root_mux} {
    lappend line_scan_pins $iterm
  } elseif {$inst in [dict values $port_muxes]} {
    $iterm disconnect
  } elseif {[[$inst getMaster] getName] eq "pktz_lane"} {
    lappend lane_scan_pins $iterm
  } else {
    lappend hclk_scan_pins $iterm
  }
}
set hclk_mux [lsort -unique [lmap iterm $hclk_scan_pins { $iterm getInst }]]
if {[llength $hclk_mux] != 1} {
  error "scan_clk reaches [llength $hclk_mux] cells beside the clk_line mux and the lanes, not the hclk mux alone"
}
set lane_scan_pins [lsort -command {apply {{a b} { expr {[pin_y $b] > [pin_y $a] ? 1 : -1} }}} $lane_scan_pins]
if {[llength $lane_scan_pins] != [llength $lane_pins] || ![llength $line_scan_pins] || ![llength $hclk_scan_pins]} {
  error "scan_clk does not reach both muxes and every lane"
}
set scan_loads [concat $line_scan_pins $hclk_scan_pins $lane_scan_pins]
set scan_x [expr {[[$scan_port getBBox] xMin] / $microns}]
set scan_y [expr {[[$scan_port getBBox] yMin] / $microns}]
set scan_hub [buffer_before $scan_loads BUFx12f_ASAP7_75t_R [expr {$mouth_x - 2.0}] [expr {$mouth_y + 2.0}] clk_scan_hub]
set scan_middle [buffer_before [list [$scan_hub findITerm A]] BUFx12f_ASAP7_75t_R [expr {($scan_x + $mouth_x) / 2}] \
  [expr {($scan_y + $mouth_y) / 2}] clk_scan_feed]
buffer_before [list [$scan_middle findITerm A]] BUFx12f_ASAP7_75t_R $scan_x [expr {$scan_y - 3.0}] clk_scan_feed
trunk_level $lane_scan_pins 0 clk_scan_trunk [expr {$::trunk_x - 1.5}]

# Each lane's port clock mux takes the scan clock from the tap of that lane's scan_clk pin.
dict for {index mux} $port_muxes {
  set lane [$block findInst u_lane$index]
  [$mux findITerm B1] connect [[$lane findITerm scan_clk] getNet]
  puts "u_lane$index port clock: [$mux getName] scan input on [[[$lane findITerm scan_clk] getNet] getName]"
}
set ::hclk_scan_pins $hclk_scan_pins
set ::hclk_scan_hub $scan_hub
set ::hclk_mux $hclk_mux
detailed_placement
estimate_parasitics -placement

# FORWARDED CLOCK
# s_axis_aclk leaves from the net that feeds the leaf buffers of the ingress port registers, through
# a cell like theirs beside the port, so that its edge at the pin keeps to theirs at both corners.
# The port has waited on a net of its own since before the tree (flow/top_cts_before.tcl).
set ::forwarded_port [$block findBTerm s_axis_aclk]
if {$::forwarded_port eq "NULL"} {
  puts "no s_axis_aclk port"
} else {
  set ingress_ports [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
  set ingress_registers {}
  foreach pin [get_fanout -from $ingress_ports -endpoints_only -flat] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_sequential]} {
      lappend ingress_registers [get_full_name $inst]
    }
  }
  foreach pin [get_fanin -to [get_ports s_axis_tready] -startpoints_only -flat] {
    lappend ingress_registers [get_full_name [get_property $pin instance]]
  }
  set ingress_registers [lsort -unique $ingress_registers]
  set branches [dict create]
  set ::ingress_clock_pins {}
  foreach name $ingress_registers {
    set inst [$block findInst $name]
    set clock_pin [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isClocked] ? $iterm : [continue]} }] 0]
    lappend ::ingress_clock_pins [pin_name $clock_pin]
    set leaf [[driver_iterm [$clock_pin getNet]] getInst]
    dict lappend branches [[$leaf findITerm A] getNet] [[$leaf getMaster] getName]
  }
  set branch ""
  dict for {net masters} $branches {
    if {$branch eq "" || [llength $masters] > [llength [dict get $branches $branch]]} {
      set branch $net
    }
  }
  set leaf_cell [lindex [dict get $branches $branch] 0]
  puts [format "s_axis_aclk from %s, the branch of %d of the %d ingress port registers" [$branch getName] \
    [llength [dict get $branches $branch]] [llength $ingress_registers]]

  set port_net [$::forwarded_port getNet]
  set master [[ord::get_db] findMaster $leaf_cell]
  set forward [odb::dbInst_create $block $master clk_forward_s_axis_aclk]
  [$forward findITerm A] connect $branch
  [$forward findITerm Y] connect $port_net
  set port_box [$::forwarded_port getBBox]
  $forward setLocation [expr {[[$block getCoreArea] xMin]}] [expr {[$port_box yMin]}]
  $forward setPlacementStatus PLACED
  lappend ::clock_structure $forward
  detailed_placement
  estimate_parasitics -placement
  foreach corner $corners {
    set pin_time [clock_arrival s_axis_aclk $corner]
    set register_time [mean [lmap pin $::ingress_clock_pins { clock_arrival $pin $corner }]]
    puts [format "%s: s_axis_aclk at its pin %.1f ps, ingress port registers %.1f ps" $corner $pin_time $register_time]
  }

  # No ingress port register may be clocked after the edge at the pin, or every stream input pays
  # the difference in hold buffers. Buffers go ahead of the port's cell until the pin is no earlier
  # than the latest register at both corners; s_axis_tready loses that time in hold.
  set delays {}
  while 1 {
    set behind 0.0
    foreach corner $corners {
      set pin_time [clock_arrival s_axis_aclk $corner]
      set latest [tcl::mathfunc::max {*}[lmap pin $::ingress_clock_pins { clock_arrival $pin $corner }]]
      puts [format "%s: s_axis_aclk at its pin %.1f ps, latest ingress port register %.1f ps" $corner $pin_time $latest]
      set behind [expr {max($behind, $latest - $pin_time)}]
    }
    if {$behind <= 0.0 || [llength $delays] >= 8} {
      break
    }
    set spot [$forward getLocation]
    lappend delays [buffer_before [list [$forward findITerm A]] BUFx2_ASAP7_75t_R \
      [expr {[lindex $spot 0] / $microns}] [expr {[lindex $spot 1] / $microns}] clk_forward_delay]
    detailed_placement
    estimate_parasitics -placement
  }
  if {$behind > 0.0} {
    error [format "s_axis_aclk still %.1f ps ahead of the latest ingress port register" $behind]
  }
  puts "[llength $delays] buffers ahead of the s_axis_aclk cell"
}
