# firefinch_dfa, scan shift mode

# Shift clocks
# The tester drives clk and ctrl_clk at 100 MHz with aligned edges. Paths between the two
# domains are timed as single-cycle paths, and no chain crosses between them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctrl_clk}]

# Scan shift
# Hold the scan shift enable and test mode high, as the tester does while shifting.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have a typical view only, so they take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]

# Port budgets
# The tester's budget is 2000 ps in and out on every port. The AXI4-Lite ports stay on
# ctrl_clk, as do the ports of scan chain 9 (the first after the package's
# TOP_CLK_SCAN_CHAINS = 9), which carries the ctrl_clk flops; the rest count from clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# Core ports
set inputs [get_ports {s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tuser s_axis_tvalid m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29]}]
set outputs [get_ports {s_axis_tready m_axis_tdata m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]}]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$control -max 2000 [get_ports {scan_in[9]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$control -max 2000 [get_ports {scan_out[9]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[9]}]

# AXI4-Lite on ctrl_clk
set requests [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]
set responses [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid}]
set_input_delay {*}$control -max 2000 $requests
set_input_delay {*}$control -min 0 $requests
set_output_delay {*}$control -max 2000 $responses
set_output_delay {*}$control -min 0 $responses

# Asynchronous resets
# rst_n and ctrl_rst_n are asserted at any time and reach only their reset synchronisers.
# Bound their delay to one core period and drop the hold check, which has no meaning for
# an input without a clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
