# firefinch_dfa, flow constraints

# Core and control clocks
# ctrl_clk is divided from clk outside the block with its rising edges on every other clk
# rising edge. Both clocks start at 0, so paths between them are timed as single-cycle
# paths of clk.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ctrl_clk -period 2222 -waveform {0 1111} [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctrl_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Fanout
# The flow's repair splits nets of more than 32 loads. On the first routed partition a
# net of 79 loads passed the flow's estimates and put 31 pins over the slew limit once
# extracted. This limit is the flow's own: the sign-off modes set none.
set_max_fanout 32 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have a typical view only, so they take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# Payload stream
set payload [get_ports {s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$core -max 450 $payload
set_input_delay {*}$core -min 0 $payload
set_output_delay {*}$core -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Match stream
set_output_delay {*}$core -max 500 [get_ports {m_axis_tdata m_axis_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata m_axis_tvalid}]
set_input_delay {*}$core -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# AXI4-Lite on ctrl_clk
set requests [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]
set responses [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid}]
set_input_delay {*}$control -max 1000 $requests
set_input_delay {*}$control -min 0 $requests
set_output_delay {*}$control -max 1000 $responses
set_output_delay {*}$control -min 0 $responses

# Scan chains
# The chains carry nothing in functional mode, but their end flops are timed at the core
# period. 100 ps each way leave most of the cycle to the wire between a partition's scan
# pins and the west edge.
# Chain 9 (the first after the package's TOP_CLK_SCAN_CHAINS = 9) carries the ctrl_clk
# flops, so its ports count from ctrl_clk; every other chain's ports count from clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]}]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max 100 [get_ports {scan_in[9]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$control -max 100 [get_ports {scan_out[9]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[9]}]

# Asynchronous resets
# rst_n and ctrl_rst_n are asserted at any time and reach only their reset synchronisers.
# Bound their delay to one core period and drop the hold check, which has no meaning for
# an input without a clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
# Give each reset its clock as well, so that the flow's check for inputs without a
# delay passes; the maximum delay above still sets the bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ctrl_clk [get_ports ctrl_rst_n]

# Scan controls
# Leave scan_en and test_mode free, so that placement and repair time the shift paths as
# well and fix their hold. The tester holds both for many cycles, so they take no budget
# outside the block. Sign-off holds them by case analysis in each mode.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
