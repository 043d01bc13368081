# Worst hold paths of a final layout with its hold buffers taken out, one corner and mode a session.
source [file join [file dirname [info script]] hold_trace.tcl]

foreach name {HOLD_DB HOLD_LIBS HOLD_SDC} {
  if {![info exists ::env($name)]} {
    puts "HOLD FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# HOLD BUFFERS OUT
set holds [lmap inst [[ord::get_db_block] getInsts] { expr {[is_hold_buffer $inst] ? [$inst getName] : [continue]} }]
puts "[llength $holds] hold buffers"
# HOLD_KEEP=1 keeps them and reads the database's parasitics, so that one endpoint (HOLD_TO) can be
# set beside the sign-off command's figure.
if {[info exists ::env(HOLD_KEEP)] && $::env(HOLD_KEEP)} {
  read_spef $::env(HOLD_SPEF)
  report_checks -path_delay min -to [get_pins $::env(HOLD_TO)] -format full_clock_expanded -digits 1
  exit 0
}
if {[llength $holds]} {
  remove_buffers {*}[get_cells $holds]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# WORST PATH OF EACH CLASS
proc worst_to {title pins} {
  if {![llength $pins]} {
    puts "== $title: no pins"
    return
  }
  puts "== $title"
  report_checks -path_delay min -to $pins -format full_clock_expanded -fields {slew cap} -digits 1
  set slacks [lmap pin $pins { get_property $pin slack_min }]
  set bounds {0 5 10 15 20 30 50}
  foreach bound $bounds { set under($bound) 0 }
  foreach slack $slacks {
    foreach bound $bounds {
      if {$slack < $bound} { incr under($bound) }
    }
  }
  puts "$title: [llength $pins] pins; hold slack under [join [lmap bound $bounds { format {%d ps: %d} $bound $under($bound) }] {, }]"
}

set scan_pins [get_pins -hierarchical */SI]
set data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"]
set port_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_register $inst]} continue
  set d [$inst findITerm D]
  if {$d ne "NULL" && [$d getNet] ne "NULL" && [from_input_port [$d getNet]]} {
    lappend port_names "[$inst getName]/D"
  }
}
set port_pins [expr {[llength $port_names] ? [get_pins $port_names] : {}}]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
set ahb_pins [get_pins -quiet -of_objects [get_cells -quiet {u_regs.host_wdata* u_regs.command_wdata*}] -filter "name == D"]
worst_to "scan inputs" $scan_pins
worst_to "D of registers fed from input ports" $port_pins
worst_to "buffer macro inputs" $macro_pins
worst_to "AHB write data register inputs" $ahb_pins
report_worst_slack -min -digits 1
