# Cells of each clock tree in a final layout, from the clock ports and the divider gates down to
# the registers, memories and lanes they clock.
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] hold_trace.tcl]

proc fail {message} {
  puts "CLOCK CELLS FAIL: $message"
  exit 1
}

foreach name {DEF LEVEL CLOCK_PORTS DIVIDER_GATES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(DEF)]} {
  fail "$::env(DEF) can't be read"
}
set lane_lef [expr {[info exists ::env(LANE_LEF)] ? $::env(LANE_LEF) : ""}]
if {$lane_lef ne "" && ![file readable $lane_lef]} {
  fail "$lane_lef can't be read"
}
read_layout $::env(DEF) $lane_lef
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$::env(DEF) holds no placed cells"
}

# TREE ROOTS
# Each divider gate starts a tree of its own, named after the generated clock on its output.
set roots {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  lappend roots $port [$bterm getNet]
}
set gates [dict create]
foreach {clock name} $::env(DIVIDER_GATES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no divider gate $name for $clock"
  }
  dict set gates [$inst getName] $clock
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} { return buffers }
  if {[regexp {^INV} $master]} { return inverters }
  if {[regexp {^ICG} $master]} { return gates }
  return other
}

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 1} {
    fail "[$inst getName] ([[$inst getMaster] getName]) drives [llength $nets] nets"
  }
  return [lindex $nets 0]
}

# WALK
# A cell reached from two roots, such as the scan clock mux, counts in the first tree that
# reaches it, and as a join in the other. Divider gates are walked after the ports, so their trees start at the gate.
set seen [dict create]
set counts [dict create]
set pending $roots
set done_gates {}
while {[llength $pending]} {
  set next {}
  foreach {tree net} $pending {
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} {
          dict incr counts "$tree sinks"
          continue
        }
        if {[dict exists $seen $name]} {
          if {[dict get $seen $name] ne $tree} {
            dict incr counts "$tree shared"
          }
          continue
        }
        dict set seen $name $tree
        if {[dict exists $gates $name]} {
          dict incr counts "[dict get $gates $name] gates"
          lappend next [dict get $gates $name] [output_net $inst]
          lappend done_gates $name
          continue
        }
        dict incr counts "$tree [kind $inst]"
        lappend queue [output_net $inst]
      }
    }
  }
  set pending $next
}
foreach name [dict keys $gates] {
  if {$name ni $done_gates} {
    fail "divider gate $name is not reached from any clock port"
  }
}

# REPORT
puts "CLOCK CELLS $::env(LEVEL) ($::env(DEF))"
puts [format "%-10s %8s %9s %6s %6s %7s %7s %6s" tree buffers inverters gates other cells sinks joins]
set trees [concat [dict keys [dict create {*}$roots]] [dict values $gates]]
set total 0
set failed 0
foreach tree $trees {
  set row {}
  set cells 0
  foreach kind {buffers inverters gates other} {
    set count [expr {[dict exists $counts "$tree $kind"] ? [dict get $counts "$tree $kind"] : 0}]
    lappend row $count
    incr cells $count
  }
  set sinks [expr {[dict exists $counts "$tree sinks"] ? [dict get $counts "$tree sinks"] : 0}]
  set joins [expr {[dict exists $counts "$tree shared"] ? [dict get $counts "$tree shared"] : 0}]
  puts [format "%-10s %8d %9d %6d %6d %7d %7d %6d" $tree {*}$row $cells $sinks $joins]
  incr total $cells
  if {$sinks == 0 && $joins == 0} {
    puts "CLOCK CELLS FAIL: tree $tree reaches no register, memory, lane or other tree"
    set failed 1
  }
}
puts [format "%-10s %48d" all $total]
if {$failed} {
  exit 1
}
puts "CLOCK CELLS PASS: $::env(LEVEL)"
