# SCAN CHAIN ORDER ON THE TREE
# Sourced once the clock tree stands and the shift scenes are loaded, before the hold repair. Each
# chain keeps its flops and its port ends, and its flops are put in the order of the clock tree:
# by branch (the gate or mux above the flop's clock buffers), then through the buffers below it to
# each leaf buffer, then by place. A hop between two flops of one leaf shares their whole clock
# path, and one between branches shares only the root, so its on-chip variation margin is the
# largest; the order crosses between branches as few times as it can. Branches and the subtrees
# under each buffer go from the latest mean shift clock arrival at the fast corner to the
# earliest, so a hop between them launches later than it captures, which gains hold. Setup on a
# hop is far from binding: 10 ns in shift, and only a flop, a wire and a flop in the functional
# mode, where scan_en is free.
set block [ord::get_db_block]
set max_flops 2000

# QUERIES
proc scan_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc scan_single_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal [expr {$output ? {output} : {input}}]"
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc scan_xy {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# The scan ends that a net reaches through repeaters, each with the parity of the inverters on the
# way: scan inputs of flops, scan inputs of partitions and scan output ports.
proc scan_targets {net} {
  set found {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list $iterm $inverted]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list $iterm $inverted]
      } elseif {[scan_repeater $inst]} {
        set next [[scan_single_iterm $inst 1] getNet]
        if {$next ne "NULL"} {
          lappend frontier [list $next [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $inverted]
      }
    }
  }
  return $found
}

# A chain's flops from its scan_in port, or "" for a chain that enters a partition.
proc scan_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set found [scan_targets $net]
    if {[llength $found] != 1} {
      error "scan chain $index reaches [llength $found] scan ends after [llength $flops] flops"
    }
    lassign [lindex $found 0] end inverted
    if {$inverted} {
      error "scan chain $index inverts between two stages after [llength $flops] flops"
    }
    if {[string match *dbBTerm* $end]} {
      if {[$end getName] ne "scan_out\[$index\]"} {
        error "scan chain $index ends at [$end getName]"
      }
      return $flops
    }
    set inst [$end getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# The repeaters that serve one scan input alone, walked back from its pin to the first net that
# carries anything else. Port buffers and cells held from the repairs stay. Returns the pin at
# which the scan input leaves the shared logic, and the repeaters.
proc scan_leg {pin} {
  set cells {}
  while 1 {
    set net [$pin getNet]
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_repeater $driver] || [$driver isDoNotTouch] || [scan_sink_count $net] != 1} {
      break
    }
    set input [scan_single_iterm $driver 0]
    if {[llength [[$input getNet] getBTerms]]} {
      break
    }
    lappend cells $driver
    set pin $input
  }
  list $pin $cells
}

proc scan_inverters {cells} {
  set count 0
  foreach inst $cells {
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The second stage that a synchronizer's first stage feeds, or "".
proc scan_second_stage {inst} {
  if {![string match {*.stage1*} [$inst getName]]} {
    return ""
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set reader [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match {*.stage2*} [$reader getName]]} {
      return $reader
    }
  }
  return ""
}

# Midway between the early and the late rising arrival at a clock pin, at the fast corner in shift.
proc scan_clock_arrival {iterm} {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  sta::with_output_to_variable text {report_arrival -scene shift_fast -digits 3 [get_pins $pin]}
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "$pin has no rising shift clock arrival at the fast corner"
  }
  expr {($early + $late) / 2}
}

# The clock tree cells above a flop, from its branch (the first cell that is not a repeater, or the
# clock port) down to its leaf buffer.
proc scan_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return [linsert $path 0 [$net getName]]
    }
    set path [linsert $path 0 [$driver getName]]
    if {![scan_repeater $driver]} {
      return $path
    }
    set net [[scan_single_iterm $driver 0] getNet]
  }
}

# Hop figures of one order: branch crossings, leaf changes and the Manhattan wire in microns.
proc scan_hops {order leaf_of branch_of microns} {
  set crossings 0
  set leaf_changes 0
  set wire 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[dict get $branch_of $from] ne [dict get $branch_of $to]} {
      incr crossings
    }
    if {[dict get $leaf_of $from] ne [dict get $leaf_of $to]} {
      incr leaf_changes
    }
    lassign [scan_xy $from] x0 y0
    lassign [scan_xy $to] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  list $crossings $leaf_changes [expr {round($wire / $microns)}]
}

# Hold at the fast corner in shift on every scan input: worst slack and pins under the margin.
proc scan_hold_summary {pins margin} {
  set_mode shift
  set worst ""
  set under_zero 0
  set under_margin 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr under_zero
    }
    if {$slack < $margin} {
      incr under_margin
    }
  }
  set_mode func
  if {$worst eq ""} {
    error "no scan input has a shift hold slack"
  }
  format "worst %.1f ps, %d under 0 ps, %d under %g ps" $worst $under_zero $under_margin $margin
}

# CHAINS
set microns [expr {double([$block getDbUnitsPerMicron])}]
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set flops [scan_chain $block $index]
    if {[llength $flops]} {
      dict set chains $index $flops
    }
  }
}
if {![dict size $chains]} {
  error "no scan chain of this level's own"
}

# TREE
set_mode shift
set leaf_of {}
set branch_of {}
set children {}
set arrival_sum {}
set arrival_count {}
dict for {index flops} $chains {
  foreach inst $flops {
    set path [scan_clock_path $inst]
    set arrival [scan_clock_arrival [$inst findITerm CLK]]
    dict set branch_of $inst [lindex $path 0]
    dict set leaf_of $inst [lindex $path end]
    set parent ""
    foreach node $path {
      if {![dict exists $arrival_sum $node]} {
        dict set arrival_sum $node 0.0
      }
      dict incr arrival_count $node
      dict set arrival_sum $node [expr {[dict get $arrival_sum $node] + $arrival}]
      if {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
        dict lappend children $parent $node
      }
      set parent $node
    }
  }
}
set_mode func
set si_pins [get_pins [lmap inst [dict keys $leaf_of] { string cat [$inst getName] /SI }]]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
puts "Scan inputs before the reorder, shift hold at the fast corner: [scan_hold_summary $si_pins $hold_margin]"

# Leaf buffers in tree order, each set of children from the latest mean arrival to the earliest.
proc scan_leaf_order {node children arrival_sum arrival_count} {
  if {![dict exists $children $node]} {
    return [list $node]
  }
  set ranked [lmap child [dict get $children $node] {
    list $child [expr {[dict get $arrival_sum $child] / [dict get $arrival_count $child]}]
  }]
  set leaves {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    lappend leaves {*}[scan_leaf_order [lindex $entry 0] $children $arrival_sum $arrival_count]
  }
  return $leaves
}

set leaf_order [scan_leaf_order "" $children $arrival_sum $arrival_count]
foreach branch [dict get $children ""] {
  puts [format "Scan branch %s: %d flops, mean shift clock arrival %.1f ps at the fast corner" $branch \
    [dict get $arrival_count $branch] [expr {[dict get $arrival_sum $branch] / [dict get $arrival_count $branch]}]]
}

# ORDER
# Units are single flops, or a synchronizer's first stage with its second stage right after it.
# Each leaf's units are walked by nearest neighbour from where the walk stands.
dict for {index flops} $chains {
  set second_of {}
  foreach inst $flops {
    set partner [scan_second_stage $inst]
    if {$partner ne "" && $partner in $flops} {
      dict set second_of $inst $partner
    }
  }
  set by_leaf {}
  foreach inst $flops {
    if {$inst in [dict values $second_of]} {
      continue
    }
    dict lappend by_leaf [dict get $leaf_of $inst] $inst
  }

  set head [lindex [scan_leg [[lindex $flops 0] findITerm SI]] 0]
  set head_driver [scan_driver [$head getNet]]
  if {$head_driver ne ""} {
    lassign [scan_xy $head_driver] x y
  } else {
    set box [[lindex [[$head getNet] getBTerms] 0] getBBox]
    lassign [list [$box xCenter] [$box yCenter]] x y
  }
  set order {}
  foreach leaf $leaf_order {
    if {![dict exists $by_leaf $leaf]} {
      continue
    }
    set left [dict get $by_leaf $leaf]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set position 0
      foreach inst $left {
        lassign [scan_xy $inst] ux uy
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [scan_xy $inst] x y
      if {[dict exists $second_of $inst]} {
        lappend order [dict get $second_of $inst]
      }
    }
  }
  # A synchronizer's first stage never ends a chain, nor comes between a pair.
  if {[string match {*.stage1*} [[lindex $order end] getName]]} {
    set last [lindex $order end]
    set order [lrange $order 0 end-1]
    set at [expr {[llength $order] - 1}]
    if {[dict exists $second_of [lindex $order $at-1]]} {
      incr at -1
    }
    set order [linsert $order $at $last]
  }
  if {[lsort $order] ne [lsort $flops]} {
    error "scan chain $index: the new order does not hold the chain's own flops"
  }
  if {[llength $order] > $max_flops} {
    error "scan chain $index holds [llength $order] flops, over $max_flops"
  }
  dict set chains $index [list $flops $order]
}

# STITCH
# The repeaters that served one scan input alone go, and each scan input joins the output net of
# the flop before it; the hold repair that follows buffers what needs it. The chain's head net
# and the pin that leads to its scan_out port stay.
dict for {index pair} $chains {
  lassign $pair flops order
  set legs [lmap inst $flops { scan_leg [$inst findITerm SI] }]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tail $scan_out
  set tail_driver [scan_driver [$scan_out getNet]]
  if {$tail_driver ne "" && [scan_repeater $tail_driver] && [scan_sink_count [$scan_out getNet]] == 1} {
    set tail [scan_single_iterm $tail_driver 0]
  }
  lappend legs [scan_leg $tail]
  set head_net [[lindex $legs 0 0] getNet]
  foreach end {0 end} {
    if {[scan_inverters [lindex $legs $end 1]] % 2} {
      error "scan chain $index has an odd count of inverters at its [expr {$end eq 0 ? {head} : {tail}}]"
    }
  }

  set removed 0
  foreach origin [concat [lmap inst $flops { $inst findITerm SI }] [list $tail]] leg $legs {
    $origin disconnect
    foreach inst [lindex $leg 1] {
      set net [[scan_single_iterm $inst 1] getNet]
      odb::dbInst_destroy $inst
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }

  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail connect $net

  if {[scan_chain $block $index] ne $order} {
    error "scan chain $index does not follow its new order after stitching"
  }
  lassign [scan_hops $flops $leaf_of $branch_of $microns] crossings_before leaves_before wire_before
  lassign [scan_hops $order $leaf_of $branch_of $microns] crossings_after leaves_after wire_after
  puts [format "Scan chain %d: %d flops, branch crossings %d to %d, leaf changes %d to %d, hop wire %d to %d um, %d repeaters taken out" \
    $index [llength $order] $crossings_before $crossings_after $leaves_before $leaves_after $wire_before $wire_after $removed]
}

estimate_parasitics -placement
puts "Scan inputs after the reorder, shift hold at the fast corner: [scan_hold_summary $si_pins $hold_margin]"
