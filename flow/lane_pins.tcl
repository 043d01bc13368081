# PIN SIDES
# Data flows west to east: cell words, capacity, format, reset and test on the west edge,
# symbol labels on the east edge, where the modulator abuts.
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set middle [expr {$die_height / 2}]

# CLOCK
# At the middle of the west face, so the tree spreads north, south and east from one point.
place_pin -pin_name clk_line -layer M4 -location [list 0 $middle] -force_to_die_boundary

# WEST EDGE
# The cell word is split at the clock pin, each half in bit order.
set_io_pin_constraint -pin_names [bus_bits dq_data 0 63] -region left:[expr {$middle + 0.5}]-* -group -order
set_io_pin_constraint -pin_names [bus_bits dq_data 64 127] -region left:0-[expr {$middle - 0.5}] -group -order
set_io_pin_constraint -pin_names [port_names {lane_rst dq_valid dq_bytes* dq_first dq_last cap_* cfg_* scan_clk scan_en test_mode scan_in* scan_out*}] -region left:*

# EAST EDGE
set_io_pin_constraint -pin_names [bus_bits sym_label 0 31] -group -order
set_io_pin_constraint -pin_names [port_names {sym_*}] -region right:*
