# Hold slack of every repaired endpoint, by class, as the repair saw it or as extraction reads it.
# GAP_STEP read: one database, corner and mode a session, into a table of pin, class and slack.
# GAP_STEP compare: two such tables of one layout into the gap by class (tclsh).
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "GAP FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# PERCENTILE
proc quantile {sorted share} {
  set index [expr {int(floor($share * ([llength $sorted] - 1)))}]
  lindex $sorted $index
}

# COMPARE
# The gap is the extracted slack less the repair's, so a negative gap is hold that the repair
# counted and extraction took away. Only pins that the repair left under 30 ps are counted: the
# margin matters for those alone.
if {[input GAP_STEP] eq "compare"} {
  proc read_table {path} {
    if {![file readable $path]} {
      puts "GAP FAIL: no table $path"
      exit 1
    }
    set found {}
    set source [open $path]
    gets $source
    while {[gets $source line] >= 0} {
      if {[llength [split $line \t]] != 3} {
        puts "GAP FAIL: $path: unparsed line '$line'"
        exit 1
      }
      lassign [split $line \t] pin class slack
      if {![string is double -strict $slack]} {
        puts "GAP FAIL: $path: unparsed slack '$line'"
        exit 1
      }
      dict set found $pin [list $class $slack]
    }
    close $source
    if {![dict size $found]} {
      puts "GAP FAIL: $path holds no pins"
      exit 1
    }
    return $found
  }
  set repair [read_table [input GAP_REPAIR]]
  set final [read_table [input GAP_FINAL]]
  set gaps {}
  set missing 0
  dict for {pin entry} $repair {
    lassign $entry class before
    if {![dict exists $final $pin]} {
      incr missing
      continue
    }
    if {$before >= 30.0} continue
    dict lappend gaps $class [expr {[lindex [dict get $final $pin] 1] - $before}]
  }
  if {$missing > 0} {
    puts "GAP FAIL: $missing pins of [input GAP_REPAIR] are not in [input GAP_FINAL]"
    exit 1
  }
  puts [format "%-28s %7s %8s %8s %8s %8s" class pins mean p1 p0.1 worst]
  dict for {class values} $gaps {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-28s %7d %8.1f %8.1f %8.1f %8.1f" $class [llength $values] $mean \
      [quantile $sorted 0.01] [quantile $sorted 0.001] [lindex $sorted 0]]
  }
  puts "GAP DONE"
  exit 0
}

# READ
source [file join [file dirname [info script]] hold_trace.tcl]
set libs [input GAP_LIBS]
set database [input GAP_DB]
set constraints [input GAP_SDC]
set out [input GAP_OUT]
foreach file [list {*}$libs $database $constraints] {
  if {![file readable $file]} {
    puts "GAP FAIL: no file $file"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(GAP_SPEF)] && $::env(GAP_SPEF) ne ""} {
  read_spef $::env(GAP_SPEF)
} else {
  estimate_parasitics -global_routing
}

# CLASSES
set block [ord::get_db_block]
set classes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_register $inst]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK CLKN}} continue
      if {$pin eq "SI"} {
        set class scan_input
      } elseif {$pin eq "D" && [from_input_port [$iterm getNet]]} {
        set class port_register
      } else {
        set class other_register
      }
      dict set classes "[$inst getName]/$pin" $class
    }
  } elseif {[string match fakeram* $master] || [string match fakeregfile* $master] || $master eq "pktz_lane"} {
    set class [expr {[string match fakeram* $master] ? "buffer_macro" : ([string match fakeregfile* $master] ? "register_file" : "lane_input")}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[string match -nocase *clk* [[$iterm getMTerm] getName]]} continue
      dict set classes "[$inst getName]/[[$iterm getMTerm] getName]" $class
    }
  }
}

# SLACK
set table [open $out w]
puts $table "pin\tclass\tslack_ps"
set timed 0
dict for {name class} $classes {
  set slack [get_property [get_pins $name] slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  puts $table [format "%s\t%s\t%.2f" $name $class $slack]
  incr timed
}
close $table
puts "GAP READ: $timed timed pins of [dict size $classes]"
report_worst_slack -min -digits 1
