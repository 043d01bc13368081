# Earliest arrival at every lane input, flat at one corner and mode, against the lane's registers
# on the clock that its input budgets count from.
proc fail {message} {
  puts "BUDGET FAIL: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

# INPUTS
set libs [input BUDGET_LIBS]
set sdc [input BUDGET_SDC]
set top_netlist [input TOP_NETLIST]
set lane_netlist [input LANE_NETLIST]
set top_spef [input TOP_SPEF]
set lane_spef [input LANE_SPEF]
set budget [input BUDGET_MIN_PS]
set margin [input BUDGET_MARGIN_PS]
foreach file [list {*}$libs $sdc $top_netlist $lane_netlist $top_spef $lane_spef] {
  if {![file readable $file]} { fail "no file $file" }
}

# DESIGN
foreach lib $libs { read_liberty $lib }
read_verilog $lane_netlist
read_verilog $top_netlist
link_design pktz_top
set lanes [lmap cell [get_cells *] { expr {[get_property $cell ref_name] eq "pktz_lane" ? [get_name $cell] : [continue]} }]
if {![llength $lanes]} { fail "$top_netlist instantiates no pktz_lane" }
read_spef $top_spef
foreach lane $lanes { read_spef -path $lane $lane_spef }
set ::clock_tree_built 1
read_sdc $sdc

# LANE CLOCKS
# In the functional mode each lane's quarter-rate divider gets its own copy of the top's clk_qtr,
# as in the flat check, so that the lane's registers on it can be told apart. In shift every
# register of the lane is on scan_clk.
set qtr_gate u_clkrst.u_icg_qtr.u_icg
set functional [llength [get_clocks -quiet clk_line]]
if {$functional} {
  foreach lane $lanes {
    create_generated_clock -name clk_qtr_$lane -master_clock clk_line -source [get_pins $lane/$qtr_gate/CLK] \
      -edges {1 2 9} [get_pins $lane/$qtr_gate/GCLK]
  }
} elseif {![llength [get_clocks -quiet scan_clk]]} {
  fail "$sdc defines neither clk_line nor scan_clk"
}
set_propagated_clock [all_clocks]

# ARRIVALS
# The earliest of the rising and falling early arrivals, from the printed report.
proc early_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  set times [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $text]
  set early {}
  foreach {match min max} $times { lappend early $min }
  if {![llength $early]} { fail "no arrival at $pin" }
  tcl::mathfunc::min {*}$early
}

# The lane's reference is the register nearest the mean arrival, so the mean of the early arrivals
# of all its registers on that clock stands for the reference's early arrival.
set worst ""
foreach lane $lanes {
  if {$functional} {
    set clock_pins [all_registers -clock_pins -clock [get_clocks clk_qtr_$lane]]
  } else {
    set clock_pins [lmap pin [all_registers -clock_pins -clock [get_clocks scan_clk]] {
      expr {[string match $lane/* [get_full_name $pin]] ? $pin : [continue]}
    }]
  }
  if {![llength $clock_pins]} { fail "no registers of $lane on its reference clock" }
  set reference [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins { early_arrival $pin }]] / [llength $clock_pins]}]
  set lane_worst ""
  foreach pin [get_pins [list $lane/dq_* $lane/cfg_*]] {
    set after [expr {[early_arrival $pin] - $reference}]
    if {$lane_worst eq "" || $after < [lindex $lane_worst 1]} { set lane_worst [list [get_full_name $pin] $after] }
  }
  puts [format "lane %s: registers %.1f ps early, earliest input %s %.1f ps after them" $lane $reference {*}$lane_worst]
  if {$worst eq "" || [lindex $lane_worst 1] < [lindex $worst 1]} { set worst $lane_worst }
}
lassign $worst pin earliest
if {$earliest < $budget + $margin} {
  fail [format "earliest lane input %s, %.1f ps after the lane's registers, under its %s ps minimum budget and %s ps margin" \
    $pin $earliest $budget $margin]
}
puts [format "BUDGET PASS: earliest lane input %s, %.1f ps after the lane's registers, %s ps budget and %s ps margin" \
  $pin $earliest $budget $margin]
