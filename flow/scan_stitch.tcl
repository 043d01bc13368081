# SCAN CHAINS
# Stitched by location after the first global placement, before the final one. A chain is free
# when its scan_in bit drives nothing yet; bits wired to a partition belong to its own chains.
# Flops of one clock family (a clock and the clocks divided from it) share chains, so that no
# scan path crosses between asynchronous clocks in functional mode: the smaller families take the
# lowest free chains, as many as they need, and the largest family takes the rest. Each chain
# takes a band of its family's flops along the edge of its ports, runs away from the edge through
# one half of the band and back through the other, so both ends lie near the ports. Once the clock
# tree is built, flow/scan_reorder.tcl puts each chain in tree order with the same flops, ends and
# synchronizer pairs.
set block [ord::get_db_block]
set max_flops 2000

# FREE CHAINS
set die [$block getDieArea]
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  if {[llength [[$bterm getNet] getITerms]] > 0} {
    continue
  }
  set box [$bterm getBBox]
  lappend chains [list $index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $chains]} {
  error "no free scan chain"
}
set chains [lsort -integer -index 0 $chains]

# PORT EDGE
lassign [lindex $chains 0] index x y
set gaps [list \
  west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
  south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
if {$edge in {west east}} {
  set lateral 2
  set depth_sign [expr {$edge eq "west" ? 1 : -1}]
} else {
  set lateral 1
  set depth_sign [expr {$edge eq "south" ? 1 : -1}]
}

# CLOCK FAMILIES
proc clock_family {clock} {
  if {![get_property $clock is_generated]} {
    return [get_name $clock]
  }
  set gate [[lindex [get_property $clock sources] 0] instance]
  clock_family [lindex [get_property [$gate find_pin CLK] clocks] 0]
}

set families {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [[sta::db_inst_to_sta $inst] find_pin CLK] clocks]
  if {![llength $clocks]} {
    error "scan flop [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$lateral == 1 ? $x : $y}]
  set depth [expr {$depth_sign * ($lateral == 1 ? $y : $x)}]
  dict lappend families [clock_family [lindex $clocks 0]] [list $inst $along $depth]
}

# CHAINS OF EACH FAMILY
set by_size [lsort -integer -index 1 [lmap {family flops} $families { list $family [llength $flops] }]]
set free $chains
set family_chains {}
foreach entry [lrange $by_size 0 end-1] {
  lassign $entry family count
  set need [expr {($count + $max_flops - 1) / $max_flops}]
  dict set family_chains $family [lrange $free 0 [expr {$need - 1}]]
  set free [lrange $free $need end]
}
lassign [lindex $by_size end] family count
dict set family_chains $family $free
dict for {family taken} $family_chains {
  set count [llength [dict get $families $family]]
  if {$count > [llength $taken] * $max_flops} {
    error "$count scan flops of $family need more than [llength $taken] chains of $max_flops"
  }
}

# CHAIN ORDER
set orders {}
dict for {family taken} $family_chains {
  set flops [lsort -integer -index 1 [dict get $families $family]]
  set flop_count [llength $flops]
  set taken [lsort -integer -index $lateral $taken]
  set chain_count [llength $taken]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $flop_count / $chain_count}] [expr {($chain + 1) * $flop_count / $chain_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set away [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 2 [lrange $band $half end]]
    dict set orders [lindex $taken $chain 0] [lmap flop [concat $away $back] { lindex $flop 0 }]
  }
  puts "Scan family $family: $flop_count flops on chains [lsort -integer [lmap chain $taken { lindex $chain 0 }]]"
}

# SYNCHRONIZERS
# A first stage is followed at once by its second, so it feeds nothing else, and a chain never
# ends on one.
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set reader [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match {*.stage2*} [$reader getName]]} {
      return $reader
    }
  }
  return ""
}

dict for {index order} $orders {
  foreach inst $order {
    if {![string match {*.stage1*} [$inst getName]]} {
      continue
    }
    set partner [second_stage $inst]
    if {$partner eq ""} {
      continue
    }
    dict for {other other_order} $orders {
      dict set orders $other [lsearch -all -inline -not -exact $other_order $partner]
    }
    set order [dict get $orders $index]
    dict set orders $index [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $partner]
  }
  set order [dict get $orders $index]
  if {[string match {*.stage1*} [[lindex $order end] getName]]} {
    dict set orders $index [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
}

# STITCH
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

dict for {index order} $orders {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  $scan_out connect $net
  odb::dbNet_destroy $tied
  puts "Scan chain $index: [llength $order] flops"
}
