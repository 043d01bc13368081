# One endpoint's worst path in a sign-off run, with its clock paths in full and the places of its
# cells, timed on that run's own layout, parasitics, libraries and constraints.
proc fail {message} {
  puts "TRACE FAIL: $message"
  exit 1
}

foreach name {TRACE_RUN TRACE_MODE TRACE_CORNER TRACE_ROOT TRACE_TO TRACE_DELAY TRACE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run $::env(TRACE_RUN)
set facts $run/timing/$::env(TRACE_MODE)/$::env(TRACE_CORNER)/sta.tsv
if {![file readable $facts]} {
  fail "no file $facts"
}
source [file join [file dirname [info script]] signoff_session.tcl]
read_signoff_session $run $::env(TRACE_MODE) $::env(TRACE_CORNER) $::env(TRACE_ROOT)

# PATH
# TRACE_EDGE (rise or fall) takes the worst path of that edge at the endpoint instead of the worst.
set side $::env(TRACE_DELAY)
set endpoint [get_pins -quiet $::env(TRACE_TO)]
if {$endpoint eq ""} {
  fail "no pin $::env(TRACE_TO)"
}
set edge [expr {[info exists ::env(TRACE_EDGE)] ? $::env(TRACE_EDGE) : ""}]
if {$edge ni {"" rise fall}} {
  fail "TRACE_EDGE is $edge, not rise or fall"
}
set to [expr {$edge eq "" ? "-to" : "-${edge}_to"}]
set ends [sta::find_timing_paths -path_delay $side $to $endpoint -group_path_count 1]
if {[llength $ends] != 1} {
  fail "no $side path to $::env(TRACE_TO)"
}
set slack [expr {[[lindex $ends 0] slack] * 1e9}]
report_checks -path_delay $side $to $endpoint -format full_clock_expanded -fields {cap slew fanout} -digits 4 > $::env(TRACE_OUT)
set report [read [open $::env(TRACE_OUT)]]
puts $report

# The run's own slack of the endpoint, which this session must give again.
set recorded ""
set source [open $facts]
while {[gets $source line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side && [lindex $fields 5] eq $::env(TRACE_TO)} {
    set recorded [lindex $fields 4]
  }
}
close $source
if {$recorded eq ""} {
  fail "$facts holds no $side slack of $::env(TRACE_TO)"
}

# PLACES
# Each cell of the path with its place.
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set arrival [string range $report 0 [string first "data arrival time" $report]]
foreach line [split $arrival \n] {
  if {![regexp {[\^v] (\S+) \((\S+)\)$} $line -> name kind]} continue
  set bterm [$block findBTerm $name]
  if {$kind eq "in" && $bterm ne "NULL"} {
    set box [$bterm getBBox]
    set place [format "%8.3f %8.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "no pin $name of the report"
    }
    if {[get_property $pin direction] ne "output" && $name ne [get_full_name $endpoint]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set place [format "%8.3f %8.3f" [expr {$x / $units}] [expr {$y / $units}]]
    set kind [[$inst getMaster] getName]
  }
  puts [format "place %-44s %-22s %s" $name $kind $place]
}
if {[string first [get_full_name $endpoint] $arrival] < 0} {
  fail "the report's data path does not reach [get_full_name $endpoint]"
}

# Constant inputs of the endpoint's cell, which choose among its conditional timing checks.
set end_inst [sta::sta_to_db_inst [[lindex $endpoint 0] instance]]
foreach iterm [$end_inst getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin [get_pins "[get_full_name [[lindex $endpoint 0] instance]]/[[$iterm getMTerm] getName]"]
  puts [format "input %-44s value %s" [get_full_name $pin] [sta::pin_sim_logic_value $pin]]
}

# The run's own slack, which this session must give again for the worst path.
if {$edge eq "" && abs($slack - $recorded) > 0.0001} {
  fail [format "slack %.4f ns here, %.4f ns in %s" $slack $recorded $facts]
}
puts [format "TRACE DONE: %s %s %s %s slack %.4f ns%s" $::env(TRACE_MODE) $::env(TRACE_CORNER) $side $::env(TRACE_TO) $slack \
  [expr {$edge eq "" ? ", as the run" : " on the $edge edge"}]]
