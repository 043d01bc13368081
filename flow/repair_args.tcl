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
    set delay_cells [hold_delay_cells]
    if {![llength $delay_cells] || "-setup" in $args} {
      ::repair_timing_helper_stock {*}$args {*}$::env(HOLD_REPAIR_ARGS)
      return
    }
    if {"-hold" ni $args} {
      ::repair_timing_helper_stock -setup {*}$args {*}$::env(HOLD_REPAIR_ARGS)
    }
    unset_dont_use $delay_cells
    ::repair_timing_helper_stock -hold {*}[lsearch -all -inline -not -exact $args -hold] {*}$::env(HOLD_REPAIR_ARGS)
    set_dont_use $delay_cells
  }
  puts "timing repairs take $::env(HOLD_REPAIR_ARGS) besides the flow's settings"
}

# HOLD DELAY CELLS
# The platform bars every fractional-drive cell, the HB delay cells among them, so hold repair
# strings BUFx2 cells of about 13 ps at FF. A level that names delay cells in HOLD_DELAY_CELLS
# frees them for hold repair alone, which then runs after setup repair as a call of its own. Freed
# for the whole repair, the setup repair took HB1xp67 for a buffer on test_mode that then drove
# eight lanes' clock muxes and gates at 0.81 ns of slew (hold-db1).
proc hold_delay_cells {} {
  if {![info exists ::env(HOLD_DELAY_CELLS)] || [string trim $::env(HOLD_DELAY_CELLS)] eq ""} {
    return {}
  }
  set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  if {![llength $cells]} {
    error "HOLD_DELAY_CELLS names no library cell: $::env(HOLD_DELAY_CELLS)"
  }
  return $cells
}
