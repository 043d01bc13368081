source /opt/signoff/sdc.tcl

# CLOCKS
set line_period 888.9
set qtr_period [expr {4 * $line_period}]

create_clock -name clk_line -period $line_period [get_ports clk_line]

# The dividers are clock gates on the clk_line root, opened every second and every fourth cycle.
# Their source is the gate's own clock pin, so the latency is traced through the gate alone and not
# through the counter that drives its enable.
create_generated_clock -name clk_half -master_clock clk_line -source [get_pins u_clkrst.u_icg_half.u_icg/CLK] -edges {1 2 5} [get_pins u_clkrst.u_icg_half.u_icg/GCLK]
create_generated_clock -name clk_qtr -master_clock clk_line -source [get_pins u_clkrst.u_icg_qtr.u_icg/CLK] -edges {1 2 9} [get_pins u_clkrst.u_icg_qtr.u_icg/GCLK]

set_clock_uncertainty -setup 27 [get_clocks {clk_line clk_half clk_qtr}]
set_clock_uncertainty -hold 8 [get_clocks {clk_line clk_half clk_qtr}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Functional mode: the scan clock mux passes clk_line, the dividers gate, and scan flops take D.
# The tester holds the scan clock and the scan inputs low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# LINE RESET (clk_line)
# Registered at the top and again here, with only wire between: half of the period is outside.
set line_clock [at_mean_arrival clk_line]
set_input_delay {*}$line_clock -max 444 [get_ports lane_rst]
set_input_delay {*}$line_clock -min 0 [get_ports lane_rst]

# CELL WORDS, CAPACITY AND FORMAT (clk_qtr)
# Every port is registered on both sides with only wire between. The top times the lane by its
# timing view, which captures on clk_line, so the flat path must fit one clk_line period: the
# outside half of that period is placed at the end of the clk_qtr period.
# The top's register and wire ahead of each input take at least 40.6 ps after the lane's registers
# are clocked, flat at FF in either mode, so 25 ps of it is counted here and the lane's inputs get
# hold buffers only for the rest.
set qtr_clock [at_mean_arrival clk_qtr]
set qtr_outside [expr {$qtr_period - $line_period + 444}]
set input_min 25
set_input_delay {*}$qtr_clock -max $qtr_outside [get_ports {dq_* cfg_*}]
set_input_delay {*}$qtr_clock -min $input_min [get_ports {dq_* cfg_*}]
set_output_delay {*}$qtr_clock -max $qtr_outside [get_ports cap_*]
set_output_delay {*}$qtr_clock -min 0 [get_ports cap_*]

# SYMBOLS (clk_line)
# The top's sym_ ports take 356 ps; 94 ps more cover its wire and port buffer.
set_output_delay {*}$line_clock -max 450 [get_ports sym_*]
set_output_delay {*}$line_clock -min 0 [get_ports sym_*]

# SCAN OUTPUTS (clk_line)
# Unused in functional mode, and timed only so that no endpoint is left open.
set_output_delay {*}$line_clock -max 444 [get_ports scan_out*]
set_output_delay {*}$line_clock -min 0 [get_ports scan_out*]
