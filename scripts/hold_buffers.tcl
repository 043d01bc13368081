# Hold buffers of a final layout, counted by what their chains end at.
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] hold_trace.tcl]

foreach name {DEF LEVEL} {
  if {![info exists ::env($name)]} {
    puts "HOLD FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(DEF)]} {
  puts "HOLD FAIL: $::env(DEF) can't be read"
  exit 1
}
set lane_lef [expr {[info exists ::env(LANE_LEF)] ? $::env(LANE_LEF) : ""}]
if {$lane_lef ne "" && ![file readable $lane_lef]} {
  puts "HOLD FAIL: $lane_lef can't be read"
  exit 1
}
read_layout $::env(DEF) $lane_lef

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "HOLD FAIL: $::env(DEF) holds no placed cells"
  exit 1
}

# CLASSES
# A buffer whose chain ends at pins of several classes counts once, in the first of them.
set classes {
  scan_input      "scan input (SI) of a flop"
  port_register   "D of a register fed from an input port"
  buffer_macro    "pin of a buffer macro"
  register_file   "pin of a register file macro"
  lane_pin        "input pin of a lane"
  output_port     "output port"
  register        "D or other pin of another register"
  logic           "input of another cell"
}

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    set class [macro_pin_class $master]
    if {$class eq ""} {
      puts "HOLD FAIL: no class for a pin of macro [$master getName]"
      exit 1
    }
    return $class
  }
  if {[is_register $inst]} {
    if {$pin eq "SI"} { return scan_input }
    if {$pin eq "D" && [from_input_port [$iterm getNet]]} { return port_register }
    return register
  }
  return logic
}

# The classes of the pins that a hold buffer's chain ends at.
proc end_classes {inst} {
  set found {}
  set net [[single_iterm $inst out] getNet]
  if {$net eq "NULL"} {
    puts "HOLD FAIL: [$inst getName] drives no net"
    exit 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { dict set found output_port 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      foreach class [end_classes $load] { dict set found $class 1 }
    } else {
      dict set found [pin_class $iterm] 1
    }
  }
  if {[dict size $found] == 0} {
    puts "HOLD FAIL: the chain of [$inst getName] ends at no pin"
    exit 1
  }
  return [dict keys $found]
}

# COUNT
set order [dict keys $classes]
foreach class $order { set count($class) 0 }
set total 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr cells }
  if {![is_hold_buffer $inst]} continue
  if {![is_plain_buffer $inst]} {
    puts "HOLD FAIL: [$inst getName] is a [$master getName], not a buffer"
    exit 1
  }
  set ends [end_classes $inst]
  foreach class $order {
    if {$class in $ends} {
      incr count($class)
      break
    }
  }
  incr total
}

# REPORT
puts [format "%s: %d hold buffers in %d placed cells (taps and fill left out)" $::env(LEVEL) $total $cells]
foreach class $order {
  puts [format "  %-40s %6d" [dict get $classes $class] $count($class)]
}
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : ""}]
if {$limit ne "" && $total > $limit} {
  puts "HOLD FAIL: $total hold buffers, over $limit"
  exit 1
}
puts "HOLD PASS"
