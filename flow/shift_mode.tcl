# SHIFT MODE
# The repairs see the shift constraints beside the functional ones, at both corners, so that the
# scan ports and the scan enable get their hold buffers. The functional mode stays the one that
# the stage writes out.
if {[info exists ::env(SHIFT_SDC)]} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(POST_CTS_SDC)
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode shift $::env(SHIFT_SDC)

  # clk_line, and hclk at the top, reach only the clock muxes in shift, as plain inputs. The timer
  # infers a gating check there, which sign-off does not time, and hold repair would pad it by
  # nanoseconds.
  set_false_path -from [get_ports -quiet {clk_line hclk}]
  set_mode func
}

# Both modes' constraints again, with propagated clocks, for a session that has extracted its
# wires: inputs counted from a register's clock pin then take their reference from the arrivals
# at hand. The routed repair and make hold-correlation call it.
proc read_mode_constraints_again {} {
  foreach {mode constraints} [list func $::env(POST_CTS_SDC) shift $::env(SHIFT_SDC)] {
    set_mode $mode
    read_sdc -mode $mode $constraints
    set_propagated_clock [all_clocks]
  }
  set_false_path -from [get_ports -quiet {clk_line hclk}]
  set_mode func
}
