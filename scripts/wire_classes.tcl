# Routed wire of a sign-off run's layout by class of net, and the length of its scan chain hops.
proc fail {message} {
  puts "WIRE FAIL: $message"
  exit 1
}

if {![info exists ::env(WIRE_RUN)] || $::env(WIRE_RUN) eq ""} {
  fail "WIRE_RUN is not set"
}
set run $::env(WIRE_RUN)
foreach file {layout/final.odb layout/final.def report.json} {
  if {![file readable $run/$file]} {
    fail "no file $run/$file"
  }
}
read_db $run/layout/final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# CLASSES
# A clock net is one that the tree marks so. A chain net has only scan inputs as loads, or a buffer
# whose own net is a chain net (hold buffers on a hop). A shared net feeds scan inputs and logic, as
# a flop's output that is also the next flop's scan input.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc scan_loads {net depth} {
  set scan 0
  set other 0
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      incr scan
    } elseif {$depth < 8 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach iterm_out [$inst getITerms] {
        if {![$iterm_out isOutputSignal] || [$iterm_out getNet] eq "NULL"} continue
        lassign [scan_loads [$iterm_out getNet] [expr {$depth + 1}]] inner_scan inner_other
        incr scan $inner_scan
        incr other $inner_other
      }
    } else {
      incr other
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { incr scan } else { incr other }
  }
  list $scan $other
}

set classes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} {
    dict set classes [$net getName] clock
    continue
  }
  lassign [scan_loads $net 0] scan other
  if {$scan > 0 && $other == 0} {
    dict set classes [$net getName] chain
  } elseif {$scan > 0} {
    dict set classes [$net getName] shared
  } else {
    dict set classes [$net getName] signal
  }
}

# ROUTED LENGTH
# Read from the DEF: the centre-line length between the points of each routed segment.
set source [open $run/layout/final.def]
set in_nets 0
set statement ""
set length {}
set unknown 0
proc segment_length {tokens} {
  set total 0
  set last {}
  set skip 0
  set index 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token in {NEW ROUTED FIXED COVER NOSHIELD}} {
      set last {}
    } elseif {$token eq "RECT" || $token eq "VIRTUAL"} {
      set index [expr {[lsearch -start $index $tokens )] }]
      set last {}
    } elseif {$token eq "("} {
      set x [lindex $tokens $index+1]
      set y [lindex $tokens $index+2]
      set close [lsearch -start $index $tokens )]
      if {$x eq "*"} { set x [lindex $last 0] }
      if {$y eq "*"} { set y [lindex $last 1] }
      if {![string is integer -strict $x] || ![string is integer -strict $y]} {
        fail "unparsed point in '[join $tokens]'"
      }
      if {[llength $last]} {
        set total [expr {$total + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
      set index $close
    }
    incr index
  }
  return $total
}
while {[gets $source line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    continue
  }
  if {[regexp {^END NETS} $line]} break
  append statement " " $line
  if {![regexp {;\s*$} $line]} continue
  if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
    fail "unparsed net statement '[string range $statement 0 80]'"
  }
  set name [string map {\\ {}} $name]
  set routing [string first "+ ROUTED" $statement]
  set total 0
  if {$routing >= 0} {
    set text [regsub -all {\+ (SHAPE|MASK) \S+} [string range $statement $routing end] {}]
    set total [segment_length [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; ""} $text]]]
  }
  if {![dict exists $classes $name]} {
    if {$total > 0} { incr unknown }
    set statement ""
    continue
  }
  dict incr length [dict get $classes $name] $total
  set statement ""
}
close $source
if {!$in_nets || ![dict size $length]} {
  fail "no routed nets in $run/layout/final.def"
}
if {$unknown > 0} {
  fail "$unknown routed nets of the DEF are not in the database"
}

# CHAIN HOPS
# The distance between the cell that drives a scan input, through any buffers, and its flop.
set hops 0
set hop_length 0.0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set net [$si getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {![llength $bterms]} continue
    set box [[lindex $bterms 0] getBBox]
    set from [list [$box xMin] [$box yMin]]
  } else {
    set from [$driver getLocation]
  }
  set to [$inst getLocation]
  set hop_length [expr {$hop_length + (abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $units}]
  incr hops
}

# REPORT
# The total must be the sign-off run's own wire length within 1%, or the reading is wrong. A run
# that did not measure it (one of --only slack) takes the figure of its release record instead.
set json [read [open $run/report.json]]
if {![regexp {"wire_length_um":\s*([0-9.]+)} $json -> recorded]} {
  if {![info exists ::env(WIRE_RECORDED_UM)] || ![string is double -strict $::env(WIRE_RECORDED_UM)]} {
    fail "$run/report.json holds no wire length, and WIRE_RECORDED_UM gives none"
  }
  set recorded $::env(WIRE_RECORDED_UM)
}
set total 0
dict for {class value} $length {
  set total [expr {$total + $value}]
}
set total [expr {$total / $units}]
foreach class {clock chain shared signal} {
  set count [llength [lsearch -all [dict values $classes] $class]]
  set value [expr {[dict exists $length $class] ? [dict get $length $class] / $units : 0.0}]
  puts [format "wire %-7s %6d nets %10.1f um %5.1f%%" $class $count $value [expr {100.0 * $value / $total}]]
}
puts [format "wire hops   %6d scan inputs %10.1f um between driver and flop" $hops $hop_length]
puts [format "wire total  %10.1f um, sign-off run %10.1f um" $total $recorded]
if {abs($total - $recorded) > 0.01 * $recorded} {
  fail [format "the DEF's %.1f um is not the run's %.1f um" $total $recorded]
}
puts "WIRE DONE: $run"
