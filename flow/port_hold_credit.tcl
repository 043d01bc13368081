# STREAM HOLD CREDIT
# The stream inputs are timed against s_axis_aclk at its pin, a clock generated from clk_half that
# leaves the clk_half tree on a branch of its own. Sign-off removes the reconvergence pessimism of
# the clock path that this clock shares with each capturing register; the flow's timer takes none
# for a clock that a port defines, so it counts the early/late spread of that shared path as skew.
# For the repairs alone, each stream input's minimum delay is raised by that credit, taken at the
# last cell that both clock paths share, the least over the corners and the input's registers.
# The committed constraints, which sign-off and the views read, keep their minimum of 0. Inputs
# counted from a register's clock pin (-reference_pin) get no credit: sign-off gives none there.

# Output pins of the clock cells from a net back up the tree, nearest first. The walk ends at a
# cell with more than one clock input, such as a scan clock mux.
proc clock_path_pins {net} {
  set pins {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    lappend pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $inputs] != 1} break
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  return $pins
}

proc early_late_spread {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    error "$pin has no rising clock arrival in scene $scene"
  }
  expr {$late - $early}
}

# The clock net of a reference: a port's own net, or the net at a register's clock pin.
proc reference_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "port hold credit: no port or pin $name"
  }
  return [$iterm getNet]
}

# Every credit is read before any delay is set, since each new delay sets the timing out of date.
proc port_hold_credit {title inputs clock reference scenes} {
  set block [ord::get_db_block]
  set shared {}
  foreach pin [clock_path_pins [reference_net $reference]] {
    dict set shared $pin 1
  }
  set commons {}
  set spreads {}
  foreach input $inputs {
    set found {}
    foreach pin [get_fanout -from $input -endpoints_only -flat] {
      set cell [get_property $pin instance]
      if {![get_property $cell is_sequential]} continue
      set inst [$block findInst [get_full_name $cell]]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} continue
      set common ""
      foreach path_pin [clock_path_pins [$clock_pin getNet]] {
        if {[dict exists $shared $path_pin]} {
          set common $path_pin
          break
        }
      }
      if {$common ne "" && ![dict exists $spreads $common]} {
        dict set spreads $common [tcl::mathfunc::min {*}[lmap scene $scenes { early_late_spread $common $scene }]]
      }
      lappend found $common
    }
    if {[llength $found]} {
      dict set commons [get_full_name $input] $found
    }
  }
  if {![dict size $commons]} {
    error "port hold credit: no input of $title reaches a register"
  }

  set reference_pin [expr {[$block findBTerm $reference] ne "NULL" ? [get_ports $reference] : [get_pins $reference]}]
  set credits {}
  dict for {input found} $commons {
    set credit [tcl::mathfunc::min {*}[lmap common $found { expr {$common eq "" ? 0.0 : [dict get $spreads $common]} }]]
    set credit [expr {floor(10.0 * $credit) / 10.0}]
    set_input_delay -clock $clock -reference_pin $reference_pin -min $credit [get_ports $input]
    lappend credits $credit
  }
  puts [format "port hold credit, %s: %d inputs from %s, %d shared clock cells, %.1f to %.1f ps" $title \
    [llength $credits] $reference [dict size $spreads] [tcl::mathfunc::min {*}$credits] [tcl::mathfunc::max {*}$credits]]
}

# FUNCTIONAL STREAM INPUTS
proc top_port_hold_credit {} {
  port_hold_credit stream [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}] \
    s_axis_aclk s_axis_aclk $::env(CORNERS)
}
