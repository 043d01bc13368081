source $::env(DESIGN_DIR)/cts_repair.tcl

# MACRO CLOCK PINS
# The memories' clock pins are sinks of the register tree, and each lane's clk_line pin a sink
# whose insertion is the latency of the lane's timing view. Each must land within 30 ps of the
# mean arrival of the top's registers at every corner, the lanes counted with that latency.
set bound 30.0

proc view_latency {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *pktz_lane_$corner.lib $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set latencies [regexp -all -inline {timing_type : m[ai][xn]_clock_tree_path;[^v]*values\("([0-9.]+)} $text]
      return [expr {([lindex $latencies 1] + [lindex $latencies 3]) / 2}]
    }
  }
  error "no lane view for the $corner corner"
}

set faults {}
foreach corner $::env(CORNERS) {
  set means [dict create]
  set lane_latency [view_latency $corner]
  foreach pin [get_pins -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk u_lane*/clk_line}] {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    if {![regexp {\((\S+) \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> clock early late]} {
      lappend faults "$corner [get_full_name $pin] has no clock"
      continue
    }
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock $corner]
    }
    set arrival [expr {($early + $late) / 2}]
    if {[string match *clk_line [get_full_name $pin]]} {
      set arrival [expr {$arrival + $lane_latency}]
    }
    set offset [expr {$arrival - [dict get $means $clock]}]
    puts [format "%s %s %.1f ps from the registers' mean of %s" $corner [get_full_name $pin] $offset $clock]
    if {abs($offset) > $bound} {
      lappend faults "$corner [get_full_name $pin] [format %.1f $offset] ps from the registers"
    }
  }
}
if {[llength $faults]} {
  error "macro clock pins off the register tree:\n[join $faults \n]"
}
