source [file join [file dirname [info script]] cts_setup.tcl]

# The flow sources this file inside a procedure; the procedures below share these.
global block microns tree_cells
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set tree_cells {}

# QUERIES
proc is_gate {iterm} {
  string match ICG* [[[$iterm getInst] getMaster] getName]
}

proc gate_of_clock {clock} {
  set source [get_full_name [get_property [get_clocks $clock] sources]]
  $::block findInst [string range $source 0 [string last / $source]-1]
}

proc center_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [llength $iterms]
  list [expr {$x / $count / $::microns}] [expr {$y / $count / $::microns}]
}

# The registers behind a tree cell, through buffers but not through further gates.
proc branch_flops {inst} {
  set flops {}
  foreach iterm [load_iterms [output_net $inst]] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flops $iterm
    } elseif {[output_iterm [$iterm getInst]] ne ""} {
      lappend flops {*}[branch_flops [$iterm getInst]]
    }
  }
  return $flops
}

# Mean clock arrival at SS, midway between early and late, as sign-off counts it.
proc arrival_mean {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    sta::with_output_to_variable text {report_arrival -scene slow -digits 2 [get_pins [pin_name $iterm]]}
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [pin_name [lindex $iterms 0]]"
  }
  expr {$total / $count}
}

proc sample_of {iterms} {
  set count [llength $iterms]
  lsort -unique [list [lindex $iterms 0] [lindex $iterms [expr {$count / 2}]] [lindex $iterms end]]
}

proc worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
  }
  return $worst
}

# EDITS
proc move_to {inst x y} {
  $inst setLocation [expr {int($x * $::microns)}] [expr {int($y * $::microns)}]
  $inst setPlacementStatus PLACED
}

proc resize {inst cell} {
  set name [$inst getName]
  unset_dont_touch [get_cells $name]
  replace_cell [get_cells $name] [get_lib_cells $cell]
}

# One buffer before the given loads, at their center unless a place is given.
proc buffer_loads {cell iterms stem {location {}}} {
  if {$location eq ""} {
    set location [center_of $iterms]
  }
  set pins [get_pins [lmap iterm $iterms { pin_name $iterm }]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name $stem -net_name $stem]
  set inst [$::block findInst [get_full_name $buffer]]
  lappend ::tree_cells $inst
  return $inst
}

# Leaf buffers over the loads of a net, each driving an x slice of at most limit loads and at
# most span microns; the lane is 24 um tall, so a slice stays compact.
proc build_leaves {net limit cell stem {span 20.0}} {
  set loads [lsort -real -index 0 [lmap iterm [load_iterms $net] {
    list [expr {[[[$iterm getInst] getBBox] xCenter] / $::microns}] $iterm
  }]]
  set slices {}
  set slice {}
  foreach entry $loads {
    lassign $entry x iterm
    if {[llength $slice] == $limit || ([llength $slice] > 0 && $x - $start > $span)} {
      lappend slices $slice
      set slice {}
    }
    if {![llength $slice]} {
      set start $x
    }
    lappend slice $iterm
  }
  lappend slices $slice
  set index 0
  foreach slice $slices {
    buffer_loads $cell $slice ${stem}_leaf$index
    incr index
  }
}

# The cell of a stage that brings its registers' mean arrival nearest the target.
proc balance {stage flops target cells} {
  set name [$stage getName]
  unset_dont_touch [get_cells $name]
  set best ""
  foreach cell $cells {
    replace_cell [get_cells $name] [get_lib_cells $cell]
    set gap [expr {abs([arrival_mean $flops] - $target)}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $cell $gap]
    }
  }
  replace_cell [get_cells $name] [get_lib_cells [lindex $best 0]]
  set_dont_touch [get_cells $name]
  puts [format "balance: %s as %s, %.1f ps from its target at SS" $name [lindex $best 0] [lindex $best 1]]
}

# The same for a leaf buffer, judged on three of its registers, within the clock slew that
# sign-off allows: 60 ps at TT, held here at 70 ps at SS.
proc balance_leaf {leaf target cells} {
  set name [$leaf getName]
  set sample [sample_of [load_iterms [output_net $leaf]]]
  unset_dont_touch [get_cells $name]
  set best [list [[$leaf getMaster] getName] 1e9]
  foreach cell $cells {
    replace_cell [get_cells $name] [get_lib_cells $cell]
    if {[worst_slew $sample] > 70.0} {
      continue
    }
    set gap [expr {abs([arrival_mean $sample] - $target)}]
    if {$gap < [lindex $best 1]} {
      set best [list $cell $gap]
    }
  }
  replace_cell [get_cells $name] [get_lib_cells [lindex $best 0]]
  set_dont_touch [get_cells $name]
}

# ROOT CELLS
# The port buffer, the scan clock mux and the two divider gates sit at the clk_line pin, so that
# the three clocks part within a few microns of the lane's west edge.
set clock_port [$block findBTerm clk_line]
set pin_y [expr {[[[lindex [$clock_port getBPins] 0] getBBox] yCenter] / $microns}]
set root_x [expr {[[$block getCoreArea] xMin] / $microns}]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $microns}]

set half_gate [gate_of_clock clk_half]
set qtr_gate [gate_of_clock clk_qtr]
set root_net [[$half_gate findITerm CLK] getNet]
set mux [[driver_iterm $root_net] getInst]
set port_buffer [[lindex [load_iterms [$clock_port getNet]] 0] getInst]
puts "clock root: [$port_buffer getName], [$mux getName] ([[$mux getMaster] getName]), [$half_gate getName], [$qtr_gate getName]"

set line_flops [lmap iterm [load_iterms $root_net] { if {[is_gate $iterm]} continue; set iterm }]
set entry_gates [lmap iterm [load_iterms [output_net $qtr_gate]] { if {![is_gate $iterm]} continue; $iterm getInst }]
set qtr_flops [lmap iterm [load_iterms [output_net $qtr_gate]] { if {[is_gate $iterm]} continue; set iterm }]

move_to $port_buffer $root_x $pin_y
move_to $mux [expr {$root_x + 0.8}] $pin_y
move_to $qtr_gate [expr {$root_x + 1.6}] $pin_y
move_to $half_gate [expr {$root_x + 1.6}] [expr {$pin_y + 2 * $row}]

# The port buffer drives only the mux and its copy, where a fast cell gains 12 ps at SS over the
# flow's BUFx4.
resize $port_buffer BUFx6f_ASAP7_75t_R

# ROOT BUFFER
# The mux drives the clk_qtr gate, which has the deepest branch behind it, and its copy drives
# one buffer that feeds the clk_half gate and the clk_line branch. The clk_line branch has a balance stage at the
# root ahead of a strong driver on its long wire east, so that the stage's delay does not hang
# on that wire's estimate: behind a weak stage the wire was 13 ps faster routed than estimated.
resize $qtr_gate ICGx5_ASAP7_75t_R
resize $half_gate ICGx8DC_ASAP7_75t_R
set side_loads [list [$half_gate findITerm CLK] {*}$line_flops]
set root_buffer [buffer_loads BUFx6f_ASAP7_75t_R $side_loads clk_root [list [expr {$root_x + 0.8}] [expr {$pin_y + $row}]]]

# MUX COPY
# The AO22 of the mux drives weakly, and every femtofarad on it cost each branch about 4.6 ps
# at SS. A copy of the cell on the same four inputs drives the root buffer, so that each copy
# has one load; every branch gained 7 to 10 ps on the release layout.
set side_mux [odb::dbInst_create $block [$mux getMaster] clk_mux_side]
foreach pin {A1 A2 B1 B2} {
  [$side_mux findITerm $pin] connect [[$mux findITerm $pin] getNet]
}
set side_net [odb::dbNet_create $block clk_side_root]
[$side_mux findITerm Y] connect $side_net
set root_input [$root_buffer findITerm A]
$root_input disconnect
$root_input connect $side_net
move_to $side_mux $root_x [expr {$pin_y + $row}]

set line_stage [buffer_loads BUFx4_ASAP7_75t_R $line_flops clk_line_stage [list [expr {$root_x + 1.6}] [expr {$pin_y + $row}]]]
set line_drive [buffer_loads BUFx12f_ASAP7_75t_R $line_flops clk_line_drive [list [expr {$root_x + 2.4}] [expr {$pin_y + $row}]]]

# FIFO ENTRY GATES
# Each entry's 135 flops spread over the whole FIFO, since the placer groups the entries by bit,
# so every entry gate stands in a column at the root and drives a trunk of its own across the
# FIFO; placed in the middle of their leaves, they landed 20 ps later, behind 40 um of wire.
# This branch, two gates behind the mux, is the deepest and sets the lane's insertion. Two
# buffers behind the clk_qtr gate feed seven entry gates each, which keeps the edge at the gates
# sharp: an ICG's delay at SS grows by half when its clock slew goes from 20 to 70 ps.
set entry 0
foreach gate $entry_gates {
  resize $gate ICGx8DC_ASAP7_75t_R
  move_to $gate [expr {$root_x + 3.0 + ($entry % 2) * 1.6}] [expr {$pin_y + ($entry / 2 - 3) * $row}]
  build_leaves [output_net $gate] 34 BUFx12f_ASAP7_75t_R clk_entry$entry
  incr entry
}
set gate_clocks [lmap gate $entry_gates { $gate findITerm CLK }]
set half_count [expr {[llength $gate_clocks] / 2}]
buffer_loads BUFx16f_ASAP7_75t_R [lrange $gate_clocks 0 $half_count-1] clk_qtr_gates0
buffer_loads BUFx16f_ASAP7_75t_R [lrange $gate_clocks $half_count end] clk_qtr_gates1

# CLK_QTR FLOPS
# A balance stage at the root, level with the entry gates, then a trunk buffer for the leaves.
set qtr_stage [buffer_loads BUFx4_ASAP7_75t_R $qtr_flops clk_qtr_stage [list [expr {$root_x + 2.4}] [expr {$pin_y - $row}]]]
set qtr_trunk [buffer_loads BUFx12f_ASAP7_75t_R $qtr_flops clk_qtr_trunk]
build_leaves [output_net $qtr_trunk] 34 BUFx6f_ASAP7_75t_R clk_qtr

# CLK_HALF
# The gate drives the wire east to a balance stage in the middle of the clk_half registers,
# beside the strong trunk buffer that it feeds.
set half_flops [load_iterms [output_net $half_gate]]
set half_stage [buffer_loads BUFx4_ASAP7_75t_R $half_flops clk_half_stage]
set half_trunk [buffer_loads BUFx16f_ASAP7_75t_R $half_flops clk_half_trunk]
build_leaves [output_net $half_trunk] 34 BUFx6f_ASAP7_75t_R clk_half

# CLK_LINE
set line_trunk [buffer_loads BUFx6f_ASAP7_75t_R $line_flops clk_line_trunk]
build_leaves [output_net $line_trunk] 34 BUFx6f_ASAP7_75t_R clk_line

# LEGAL PLACES
detailed_placement
set root_cells [list $port_buffer $mux $side_mux $half_gate $qtr_gate {*}$entry_gates]
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}
foreach inst [concat $tree_cells $root_cells] {
  set_dont_touch [get_cells [$inst getName]]
}

# WIDE RULE
# Every clock net that feeds the tree rather than registers runs at twice the width and spacing.
create_ndr -name clock_trunk -width {M4:M6 *2} -spacing {M4:M6 *2}
set trunk_count 0
foreach inst [concat [list $mux $side_mux $half_gate $qtr_gate] $entry_gates $tree_cells] {
  set net [output_net $inst]
  set feeds_tree 0
  foreach iterm [load_iterms $net] {
    if {![[[$iterm getInst] getMaster] isSequential] || [is_gate $iterm]} {
      set feeds_tree 1
    }
  }
  if {$feeds_tree} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "wide rule on $trunk_count clock trunk nets"

# BALANCE
# The builder, with the flow's own arguments, keeps this tree and marks its nets as clock nets,
# which the wire estimate then prices by their layers.
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement

# The FIFO branch is the latest. The balance stage of every other branch is sized so that its
# registers' mean arrival at SS meets the FIFO's, then every leaf buffer to the same target.
set fifo_flops {}
foreach gate $entry_gates {
  lappend fifo_flops {*}[branch_flops $gate]
}
set target [arrival_mean $fifo_flops]
set stage_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set stages [list $qtr_stage $line_stage $half_stage $qtr_trunk]
foreach stage $stages {
  balance $stage [branch_flops $stage] $target $stage_cells
}

set leaf_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
foreach leaf $tree_cells {
  if {[string match *_leaf* [$leaf getName]]} {
    balance_leaf $leaf $target $leaf_cells
  }
}

# Last, the stages again on global routes: on placement estimates the branches landed within
# 16 ps, and routed they spread to 30 ps, because their trunks differ in length and layer. The
# global routing stage routes again from scratch.
global_route
estimate_parasitics -global_routing
# The clk_half branch met the FIFO here in three layouts and landed 1.8, 2.6 and 7.1 ps after it
# on the sign-off extraction, which took it over the lane's share, so its stage aims 4 ps early.
set target [arrival_mean $fifo_flops]
foreach stage $stages {
  set aim $target
  if {$stage eq $half_stage} {
    set aim [expr {$target - 4.0}]
  }
  balance $stage [branch_flops $stage] $aim $stage_cells
}

# REPORT
foreach {branch stage} [list clk_qtr $qtr_stage clk_half $half_stage clk_line $line_stage] {
  set flops [branch_flops $stage]
  puts [format "clock branch %-8s %4d registers, mean arrival %.1f ps at SS" $branch [llength $flops] [arrival_mean $flops]]
}
puts [format "clock branch %-8s %4d registers, mean arrival %.1f ps at SS" FIFO [llength $fifo_flops] [arrival_mean $fifo_flops]]
