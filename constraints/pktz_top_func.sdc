source /opt/signoff/sdc.tcl

# CLOCKS
set line_period 888.9
set qtr_period [expr {4 * $line_period}]
set hclk_period 4000

create_clock -name clk_line -period $line_period [get_ports clk_line]

# The dividers are clock gates on the clk_line root, opened every second and every fourth cycle.
# Their source is the gate's own clock pin, so the latency is traced through the gate alone and not
# through the counter that drives its enable.
create_generated_clock -name clk_half -master_clock clk_line -source [get_pins u_clkrst.u_icg_half.u_icg/CLK] -edges {1 2 5} [get_pins u_clkrst.u_icg_half.u_icg/GCLK]

# clk_qtr also leaves a gate of its own for each lane's port registers, fed from that lane's tap.
# Its source is the root mux output, which every clk_qtr gate shares: from one gate's own clock pin
# the timer finds no way to the other gates and drops their source latency.
create_generated_clock -name clk_qtr -master_clock clk_line -source [get_pins u_clkrst.u_mux_line.u_mux/Y] -edges {1 2 9} [get_pins {u_clkrst.u_icg_qtr.u_icg/GCLK u_clkrst.g_lane*.u_icg_lane.u_icg/GCLK}]

create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks {clk_line clk_half clk_qtr}]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_line clk_half clk_qtr hclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]

# TEST CONTROLS
# Functional mode: the scan clock muxes pass clk_line and hclk, the dividers gate, and scan flops
# take D. The tester holds the scan clock and the scan inputs low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# INGRESS (s_axis_aclk)
# The host clocks the stream from the forwarded clk_half, so every budget counts from its edge at
# the pin, where it leaves the branch that clocks the ingress port registers.
create_generated_clock -name s_axis_aclk -master_clock clk_half -source [get_pins u_clkrst.u_icg_half.u_icg/GCLK] -divide_by 1 [get_ports s_axis_aclk]
set_clock_uncertainty -setup 27 [get_clocks s_axis_aclk]
set_clock_uncertainty -hold 8 [get_clocks s_axis_aclk]

set ingress_clock [list -clock s_axis_aclk -reference_pin [get_ports s_axis_aclk]]
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$ingress_clock -max 889 $ingress_inputs
set_input_delay {*}$ingress_clock -min 0 $ingress_inputs
set_output_delay {*}$ingress_clock -max 889 [get_ports s_axis_tready]
set_output_delay {*}$ingress_clock -min 0 [get_ports s_axis_tready]

# SYMBOLS (clk_line)
set line_clock [at_mean_arrival clk_line]
set_output_delay {*}$line_clock -max 356 [get_ports {sym_label* sym_valid* sym_sof*}]
set_output_delay {*}$line_clock -min 0 [get_ports {sym_label* sym_valid* sym_sof*}]

# REGISTERS (hclk)
set hclk_clock [at_mean_arrival hclk]
set_input_delay {*}$hclk_clock -max 2000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$hclk_clock -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$hclk_clock -max 2000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$hclk_clock -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# SCAN OUTPUTS
# Unused in functional mode, and timed only so that no endpoint is left open, with all but 50 ps
# of the period, since the lanes' chains end up to 250 um from the north edge. Chain 0 holds the
# hclk flops; the other chains, the lanes' too, hold flops of the line clocks.
set line_chains [lsearch -all -inline -not -exact [lmap port [get_ports scan_out*] { get_name $port }] {scan_out[0]}]
set_output_delay {*}$hclk_clock -max 50 [get_ports {scan_out[0]}]
set_output_delay {*}$hclk_clock -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$line_clock -max 50 [get_ports $line_chains]
set_output_delay {*}$line_clock -min 0 [get_ports $line_chains]

# RESETS
# Both resets assert asynchronously and are released through their synchronizers. Each is
# bounded by one period of its clock, with no hold check.
set_max_delay -ignore_clock_latency $line_period -from [get_ports rst_line_n]
set_false_path -hold -from [get_ports rst_line_n]
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# HCLK CROSSINGS
# The request and the hclk reset cross to clk_qtr, and the acknowledge, the link flag and the line
# reset cross to hclk, each through a synchronizer. The command is held while the synchronized
# request is high, and the read data and error flag while the acknowledge is. The registers at
# both ends sit together in the register block, so each path is bounded by one clk_line period,
# with no hold check.
set line_clocks [get_clocks {clk_line clk_half clk_qtr}]
set into_line [get_cells {u_regs.u_sync_request.stage1* u_regs.u_sync_host_reset.stage1*}]
set into_hclk [get_cells {u_regs.u_sync_ack.stage1* u_regs.u_sync_linked.stage1* u_clkrst.u_sync_line_reset.stage1*}]
set command [get_cells {u_regs.host_address* u_regs.host_write* u_regs.host_wdata*}]
set response [get_cells {u_regs.line_rdata* u_regs.line_error*}]
set_max_delay -ignore_clock_latency $line_period -from [get_clocks hclk] -to $into_line
set_false_path -hold -from [get_clocks hclk] -to $into_line
set_max_delay -ignore_clock_latency $line_period -from $line_clocks -to $into_hclk
set_false_path -hold -from $line_clocks -to $into_hclk
set_max_delay -ignore_clock_latency $line_period -from $command -to [get_clocks clk_qtr]
set_false_path -hold -from $command -to [get_clocks clk_qtr]
set_max_delay -ignore_clock_latency $line_period -from $response -to [get_clocks hclk]
set_false_path -hold -from $response -to [get_clocks hclk]
