# LANE VIEWS
# One corner a session, so that each view gets its own corner's delays.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# ROUTED WIRES
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# CONSTRAINTS
# The views are written without the driving cells of the constraints, which would count the
# clock port's driver into every arc. The tree is built, so the clocks are propagated.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc [open $::env(VIEW_STEM).sdc w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $sdc
set ::clock_tree_built 1
read_sdc $::env(VIEW_STEM).sdc
set_propagated_clock [all_clocks]

# The top adds its own source latency to clk_line. A divided clock keeps the latency of the tree
# up to its divider, which a source latency of its own would replace.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    set_clock_latency -source 0 $clock
  }
}

# VIEWS
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name [file tail $::env(VIEW_STEM)] $::env(VIEW_STEM).lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
