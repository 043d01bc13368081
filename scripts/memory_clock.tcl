# Clock arrival at each memory's clock pins against the registers that feed it, with the read and
# write paths' slack, on one layout, corner and mode a session.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MEMORY FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# The layout is a database, or a DEF with the lane's LEF, such as the sign-off command's.
set libs [input MEMORY_LIBS]
set layout [input MEMORY_LAYOUT]
set spef [input MEMORY_SPEF]
set constraints [input MEMORY_SDC]
set corner [input MEMORY_CORNER]
foreach file [list {*}$libs $layout $spef $constraints] {
  if {![file readable $file]} {
    puts "MEMORY FAIL: no file $file"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
if {[string match *.def $layout]} {
  source [file join [file dirname [info script]] read_layout.tcl]
  read_layout $layout [input MEMORY_LANE_LEF]
} else {
  read_db $layout
}
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $spef

# QUERIES
# Midway between the early and the late arrival of a rising clock edge, and the two.
proc clock_edge {pin} {
  sta::with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    puts "MEMORY FAIL: $pin has no rising clock arrival"
    exit 1
  }
  list [expr {($early + $late) / 2}] $early $late
}

proc mean {values} {
  expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Worst slack over pins, in ps; "-" where none is timed.
proc worst_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[finite $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# The clock pins of the registers whose paths end at the given pins.
proc feeding_clock_pins {pins} {
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $start direction] eq "input" && ![catch {get_property $start is_port}] && [get_property $start is_port]} continue
    set inst [get_property $start instance]
    if {![get_property $inst is_sequential]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set found [get_full_name $pin] 1
      }
    }
  }
  dict keys $found
}

# The cells of a clock pin's path, from the pin's driver up to the first cell that is no buffer
# or inverter.
proc clock_chain {pin} {
  set block [ord::get_db_block]
  set chain {}
  set iterm [$block findITerm $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    lappend chain [$driver getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} break
    set iterm [lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
  }
  return $chain
}

proc output_pin {cell} {
  set inst [[ord::get_db_block] findInst $cell]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return "$cell/[[$term getMTerm] getName]" }
  }
  return ""
}

# REPORT
# The end columns are the worst slack at the registers that read a memory, over all their paths;
# the paths from the memory itself follow on their own lines. Write pins take the write registers, read pins the read address registers; a buffer macro's
# address, enable and write enable serve both and count as address.
set block [ord::get_db_block]
set memories [lsort [lmap inst [$block getInsts] {
  expr {[string match fake* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $memories]} {
  puts "MEMORY FAIL: $layout holds no memories"
  exit 1
}
puts "MEMORY CLOCK $corner: ps; clock at the pin, then each register group's mean clock less the pin's"
puts [format "%-40s %7s %7s %7s %7s %8s %8s %8s %8s %8s %8s  %s" memory clock spread write address \
  wr_setup wr_hold ad_setup ad_hold end_setup end_hold "common point of the write registers (depth)"]
set totals {}
foreach name $memories {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set clock_pins [list $name/clk]
    set write_pins [get_pins $name/wd_in*]
    set address_pins [get_pins [list $name/addr_in* $name/ce_in $name/we_in]]
  } else {
    set clock_pins [list $name/wclk $name/rclk]
    set write_pins [get_pins [list $name/wdata_in* $name/wmask_in* $name/waddr_in* $name/wen_in]]
    set address_pins [get_pins [list $name/raddr_in* $name/ren_in]]
  }
  set read_pins [get_pins $name/r*_out*]
  lassign [clock_edge [lindex $clock_pins 0]] clock early late
  set write_clocks [feeding_clock_pins $write_pins]
  set address_clocks [feeding_clock_pins $address_pins]
  if {![llength $write_clocks] || ![llength $address_clocks]} {
    puts "MEMORY FAIL: $name: no registers feed its write or address pins"
    exit 1
  }
  set write_mean [mean [lmap pin $write_clocks { lindex [clock_edge $pin] 0 }]]
  set address_mean [mean [lmap pin $address_clocks { lindex [clock_edge $pin] 0 }]]
  set read_ends [get_fanout -from $read_pins -endpoints_only -flat]

  # Where the write registers' clock paths leave the memory's.
  set chain [clock_chain [lindex $clock_pins 0]]
  set commons {}
  foreach pin $write_clocks {
    foreach cell [clock_chain $pin] {
      set depth [lsearch -exact $chain $cell]
      if {$depth >= 0} {
        dict incr commons "$cell ($depth)"
        break
      }
    }
  }
  set common_text [join [lmap {cell count} $commons { format "%s x%d" $cell $count }] ", "]

  set row [list [expr {$write_mean - $clock}] [expr {$address_mean - $clock}] \
    [worst_slack $write_pins slack_max] [worst_slack $write_pins slack_min] \
    [worst_slack $address_pins slack_max] [worst_slack $address_pins slack_min] \
    [worst_slack $read_ends slack_max] [worst_slack $read_ends slack_min]]
  puts [format "%-40s %7.1f %7.1f %7.1f %7.1f %8s %8s %8s %8s %8s %8s  %s" $name $clock [expr {$late - $early}] \
    {*}[lrange $row 0 1] {*}[lmap value [lrange $row 2 end] { expr {$value eq "" ? "-" : [format %.1f $value]} }] $common_text]
  set steps [lmap cell $chain {
    set out [output_pin $cell]
    expr {$out eq "" ? $cell : [format "%s %.1f" $cell [lindex [clock_edge $out] 1]]}
  }]
  puts "  clock path of $name, early arrivals: [join $steps { < }]"
  foreach delay {max min} {
    set worst ""
    foreach pin $clock_pins {
      foreach path [find_timing_paths -from [get_pins $pin] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {[finite $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
    }
    puts [format "  read paths from %s, %s: %s" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
  }
}
puts "MEMORY DONE $corner"
