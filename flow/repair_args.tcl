# HOLD REPAIR ARGUMENTS
# ORFS's repair_timing_helper takes its options from a fixed list of variables, and none of them
# keeps laypnr's hold repair from padding the endpoints that already meet the hold margin. A level
# that names further arguments in HOLD_REPAIR_ARGS gets them on every call of the helper in the
# session: the repair after the tree and the one after global routing.
if {[info exists ::env(HOLD_REPAIR_ARGS)] && [string trim $::env(HOLD_REPAIR_ARGS)] ne ""
    && ![llength [info procs ::repair_timing_helper_stock]]} {
  if {![llength [info procs ::repair_timing_helper]]} {
    error "HOLD_REPAIR_ARGS is set, but the session has no repair_timing_helper to extend"
  }
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
  puts "timing repairs take $::env(HOLD_REPAIR_ARGS) besides the flow's settings"
}
