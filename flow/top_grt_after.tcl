# SLEW AFTER HOLD REPAIR
# Hold repair at global route can leave a small buffer driving a register file's whole write
# mask, over the slew limit, since no slew repair follows it. repair_design splits or resizes
# such drivers.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper

# Both modes hold test_mode by case analysis, so no repair sees the slew on its nets, which
# sign-off reads: setup repair once left a BUFx2 driving the eight lanes' clock muxes and gates at
# 0.46 ns (int-5). The case analysis is lifted for one more slew repair.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Hold is repaired again only where that took it under its margin, because every pass of the
# timing repair pads the endpoints that meet hold narrowly once more.
set hold_worst [sta::worst_slack -min]
puts "worst hold after slew repair $hold_worst"
if {$hold_worst < $::env(HOLD_SLACK_MARGIN) - 0.5} {
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
