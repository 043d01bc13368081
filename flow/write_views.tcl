# HAND-OFF VIEWS
# One corner a session, so that each Liberty view gets its own corner's delays and clock latency.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set stem [input VIEW_STEM]
set work [input VIEW_WORK]
set libs [input VIEW_LIBS]
set routed [input VIEW_DB]
set constraints [input VIEW_SDC]
set platform [input FLOW_HOME]/platforms/asap7
foreach file [list {*}$libs $routed $constraints] {
  if {![file readable $file]} {
    puts "VIEWS FAIL: no file $file"
    exit 1
  }
}
file mkdir $work [file dirname $stem]

foreach lib $libs {
  read_liberty $lib
}
read_db $routed
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted with the flow's rules and written out, and the timer reads the
# written file, so the view and the SPEF handed off agree. A second mode's session at the same
# corner reads that file (VIEW_SPEF).
if {[info exists ::env(VIEW_SPEF)]} {
  set parasitics $::env(VIEW_SPEF)
  if {![file readable $parasitics]} {
    puts "VIEWS FAIL: no file $parasitics"
    exit 1
  }
} else {
  set parasitics $stem.spef
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $parasitics
}
read_spef $parasitics

# CONSTRAINTS
# Written without the driving cells, which would count the clock port's driver into every arc.
# The tree is built, so the clocks are propagated.
set source [open $constraints]
set lines [split [read $source] "\n"]
close $source
set undriven [open $work/[file tail $stem]_undriven.sdc w]
foreach line $lines {
  if {![string match set_driving_cell* [string trimleft $line]]} {
    puts $undriven $line
  }
}
close $undriven
set ::clock_tree_built 1
read_sdc $work/[file tail $stem]_undriven.sdc
set_propagated_clock [all_clocks]

# The level above adds its own source latency to each clock port. A generated clock keeps the
# latency of the tree up to its own source, which a source latency of its own would replace.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    set_clock_latency -source 0 $clock
  }
}

# TIMING VIEW
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name [file tail $stem] $stem.lib

# ABSTRACT, NETLIST AND PINS
# Written once, from the slow corner's session.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

if {[info exists ::env(VIEW_NETLIST)]} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
}

# Each pin's die edge is the one nearest its shape, and its layer is the shape's layer. Buses that
# share a name prefix (dq_, s_axis_) are counted as one group, and a clock's port as its own.
if {[info exists ::env(VIEW_PINS)]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                          south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set along [expr {($edge in {west east} ? $y : $x) / $units}]
    regsub {\[.*$} [$bterm getName] {} bus
    lappend found [list $bus $edge [[$box getTechLayer] getName] $along]
  }
  set buses {}
  foreach pin $found {
    set bus [lindex $pin 0]
    if {[regexp {^([a-z]_[a-z]+_|[a-z]{2,}_)} $bus -> prefix]} { dict set buses $prefix $bus 1 }
  }
  set table {}
  foreach pin $found {
    lassign $pin bus edge layer along
    set group $bus
    if {$bus ni $clock_ports && [regexp {^([a-z]_[a-z]+_|[a-z]{2,}_)} $bus -> prefix] && [dict size [dict get $buses $prefix]] > 1} {
      set group "${prefix}*"
    }
    dict lappend table [list $group $edge $layer] $along
  }
  set summary [open $::env(VIEW_PINS) w]
  puts $summary [join {group edge layer pins from_um to_um} \t]
  foreach key [lsort [dict keys $table]] {
    set spots [dict get $table $key]
    puts $summary [join [list {*}$key [llength $spots] [format %.1f [tcl::mathfunc::min {*}$spots]] [format %.1f [tcl::mathfunc::max {*}$spots]]] \t]
  }
  close $summary
}

puts "VIEWS DONE: [file tail $stem]"
