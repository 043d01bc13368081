source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Shift mode: the scan clock mux passes scan_clk and holds the divider gates open, so every flop
# shifts on scan_clk. scan_en stays free, so capture cycles and scan_en itself are timed too.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS (scan_clk)
# clk_line reaches no flop here, but it is an input like the others.
set scan_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {clk_line lane_rst dq_* cfg_* scan_en scan_in*}]
set scan_outputs [get_ports {cap_* sym_* scan_out*}]
set_input_delay {*}$scan_clock -max 4000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs

# The top's register and wire ahead of each boundary input, as in the functional mode.
set input_min 25
set_input_delay {*}$scan_clock -min $input_min [get_ports {dq_* cfg_*}]
set_output_delay {*}$scan_clock -max 4000 $scan_outputs
set_output_delay {*}$scan_clock -min 0 $scan_outputs
