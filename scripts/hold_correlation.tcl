# Hold slack at FF of one routed database, as the routed repair extracts and times it, against the
# sign-off command's slack of the same endpoints, by class. Run in the flow's environment, as the
# repair itself (flow/hold_eco.tcl).
proc fail {message} {
  puts "CORR FAIL: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# INPUTS
set database [input CORR_DB]
set signoff_run [input CORR_SIGNOFF]
set out [input CORR_OUT]
set margin [input HOLD_ECO_MARGIN]
foreach name {RESULTS_DIR RCX_RULES SHIFT_SDC POST_CTS_SDC} {
  input $name
}
set modes {func fast shift shift_fast}
dict for {mode scene} $modes {
  set tables($mode) $signoff_run/timing/$mode/FF/sta.tsv
}
foreach file [list $::env(RESULTS_DIR)/$database $::env(RESULTS_DIR)/5_route.sdc $::env(RCX_RULES) $tables(func) $tables(shift)] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# SIGN-OFF SLACK
# The sign-off run's own table: one line per endpoint, the worst path's slack in ns.
proc read_signoff {path} {
  set found {}
  set source [open $path]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} continue
    if {[llength $fields] < 6} {
      fail "$path:$number: unparsed slack line '$line'"
    }
    lassign $fields - - role - slack pin
    if {$role ni {hold {output hold} removal}} {
      fail "$path:$number: unknown check '$role'"
    }
    if {![string is double -strict $slack]} {
      fail "$path:$number: unparsed slack '$slack'"
    }
    if {$role eq "removal"} continue
    dict set found $pin [expr {$slack * 1000.0}]
  }
  close $source
  if {[dict size $found] == 0} {
    fail "$path holds no hold slack"
  }
  return $found
}

# DESIGN AS THE REPAIR READS IT
source $::env(SCRIPTS_DIR)/load.tcl
load_design $database 5_route.sdc
source [file join $::env(DESIGN_DIR) shift_mode.tcl]
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $out].spef
write_spef $spef
read_spef $spef
# As the repair does, both modes' constraints are read again on the extracted wires, so that
# inputs counted from a register's clock pin take their reference from the extracted arrivals.
# CORR_REREAD=0 keeps those of the routing estimate, as the repair did before (corr-1).
switch -- [input CORR_REREAD] {
  1 {
    read_mode_constraints_again
    puts "corr: constraints read again on the extracted wires"
  }
  0 {}
  default { fail "CORR_REREAD is $::env(CORR_REREAD), not 0 or 1" }
}
if {[info exists ::env(HOLD_ECO_TCL)] && $::env(HOLD_ECO_TCL) ne ""} {
  source $::env(HOLD_ECO_TCL)
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] hold_trace.tcl]

# CLASSES
# Those of make hold-buffers, with the stream inputs' registers apart from the other input port
# registers, and every pin of the AHB register block (u_regs) but its scan inputs as one class.
proc pin_class {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return output_port
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    fail "no pin or port $name in the database"
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    set class [macro_pin_class $master]
    if {$class eq ""} {
      fail "no class for a pin of macro [$master getName]"
    }
    return $class
  }
  if {[is_register $inst]} {
    if {$pin eq "SI"} { return scan_input }
    if {[string match u_regs.* [$inst getName]]} { return ahb }
    if {$pin eq "D" && [$iterm getNet] ne "NULL"} {
      set port [input_port_of [$iterm getNet]]
      if {[string match s_axis_* $port]} { return stream_port }
      if {$port ne ""} { return port_register }
    }
    return register
  }
  return logic
}

# PERCENTILE
proc quantile {sorted share} {
  lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]
}

# FLOW SLACK AGAINST SIGN-OFF
# The gap is sign-off's slack less the flow's, so a negative gap is hold that the repair counts and
# sign-off does not. Only endpoints that the flow reads under 30 ps are summed, as those are the
# ones that the margin decides.
set table [open $out w]
puts $table "mode\tpin\tclass\tflow_ps\tsignoff_ps\tgap_ps"
set report {}
dict for {mode scene} $modes {
  set signoff [read_signoff $tables($mode)]
  set ends [sta::find_timing_paths -path_delay min -scenes [sta::find_scene $scene] -group_path_count 10000000]
  if {[llength $ends] == 0} {
    fail "$mode: the flow's timer found no hold endpoint in scene $scene"
  }
  set gaps {}
  set flow_worst {}
  set signoff_worst {}
  set matched 0
  set missing 0
  set worst_flow_pin ""
  foreach end $ends {
    if {[$end check_role] ni {hold {output hold}}} continue
    set pin [get_full_name [$end pin]]
    set flow [expr {[$end slack] * 1e12}]
    if {![dict exists $signoff $pin]} {
      incr missing
      continue
    }
    incr matched
    set so [dict get $signoff $pin]
    set class [pin_class $pin]
    set gap [expr {$so - $flow}]
    puts $table [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $mode $pin $class $flow $so $gap]
    if {![dict exists $flow_worst $class] || $flow < [dict get $flow_worst $class]} {
      dict set flow_worst $class $flow
    }
    if {![dict exists $signoff_worst $class] || $so < [dict get $signoff_worst $class]} {
      dict set signoff_worst $class $so
    }
    if {$flow < 30.0} {
      dict lappend gaps $class $gap
    }
  }
  if {$matched == 0} {
    fail "$mode: no endpoint of the flow's timer is in $tables($mode)"
  }
  if {$missing > 0} {
    fail "$mode: $missing endpoints of the flow's timer are not in $tables($mode)"
  }
  puts [format "corr %s: %d endpoints matched, %d hold endpoints of sign-off not timed here" $mode $matched \
    [expr {[dict size $signoff] - $matched}]]
  puts [format "corr %-5s %-14s %6s %8s %8s %8s %8s %10s %10s" mode class pins mean p1 p0.1 worst flow_min signoff_min]
  foreach class {stream_port ahb port_register scan_input buffer_macro register_file lane_pin register logic output_port} {
    if {![dict exists $flow_worst $class]} continue
    set values [expr {[dict exists $gaps $class] ? [lsort -real [dict get $gaps $class]] : {}}]
    if {[llength $values]} {
      set figures [format "%6d %8.1f %8.1f %8.1f %8.1f" [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [quantile $values 0.01] [quantile $values 0.001] [lindex $values 0]]
    } else {
      set figures [format "%6d %8s %8s %8s %8s" 0 - - - -]
    }
    puts [format "corr %-5s %-14s %s %10.1f %10.1f" $mode $class $figures \
      [dict get $flow_worst $class] [dict get $signoff_worst $class]]
  }
}
close $table

# REFERENCE PINS
# Inputs counted from a register's clock pin (at_mean_arrival) take the pin nearest the mean
# arrival when the constraints are read. Each pin that the flow's constraints hold is set beside
# the sign-off run's own, both timed here at FF.
proc early_arrival {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 2 [get_pins $pin]}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    fail "$pin has no rising clock arrival in scene $scene"
  }
  return $early
}
dict for {mode scene} $modes {
  set_mode $mode
  set constraints [file rootname $out]_$mode.sdc
  write_sdc -no_timestamp $constraints
  set flow_pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} [read [open $constraints]]]]
  set flow_pins [lmap entry $flow_pins { regsub {^-reference_pin \[get_pins \{(.*)\}\]$} $entry {\1} }]
  foreach pin $flow_pins {
    puts [format "corr %-5s reference, flow:     %-48s early %7.2f ps" $mode $pin [early_arrival $pin $scene]]
  }
  set source [open $tables($mode)]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "reference" || [llength $fields] != 4} continue
    set pin [lindex $fields 2]
    if {[get_pins -quiet $pin] eq ""} continue
    puts [format "corr %-5s reference, sign-off: %-48s early %7.2f ps" $mode $pin [early_arrival $pin $scene]]
  }
  close $source
}
set_mode func
puts "CORR DONE: $database, margin $margin ps, table $out"
