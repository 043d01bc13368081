# SLEW AFTER HOLD REPAIR
# Hold repair at global route can leave a small buffer driving a register file's whole write
# mask, over the slew limit, since no slew repair follows it. repair_design splits or resizes
# such drivers.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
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
