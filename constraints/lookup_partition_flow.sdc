# lookup_partition, flow constraints

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]

# Port budgets
# Every port is registered on both sides. The top's register for a port stands in the
# south strip under the partition, so its side holds the longer wire: 600 ps cover its
# clock-to-output (about 90 ps at SS with derate) and up to about 500 ps of repeated
# wire to the pin. The partition keeps 1111 - 600 - 30 = 481 ps for the input buffer,
# the wire to its port register in the south band and setup, or for clock-to-output,
# wire and output buffer. Minimum delays are 0, below any real launch from a register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside 600

# Reset from the top
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Dispatch and credits
set dispatch [get_ports {disp_valid disp_lane disp_flow disp_group disp_state disp_line disp_length disp_seq}]
set_input_delay {*}$core -max $outside $dispatch
set_input_delay {*}$core -min 0 $dispatch
set_output_delay {*}$core -max $outside [get_ports {credit_valid credit_lane}]
set_output_delay {*}$core -min 0 [get_ports {credit_valid credit_lane}]

# Refill requests
set requests [get_ports {fill_req_valid fill_req_lane fill_req_context fill_req_half fill_req_line fill_req_word fill_req_last}]
set_output_delay {*}$core -max $outside $requests
set_output_delay {*}$core -min 0 $requests
set_input_delay {*}$core -max $outside [get_ports fill_req_credit]
set_input_delay {*}$core -min 0 [get_ports fill_req_credit]

# Refill data
set refill [get_ports {fill_valid fill_lane fill_context fill_word fill_data fill_next_line}]
set_input_delay {*}$core -max $outside $refill
set_input_delay {*}$core -min 0 $refill

# Done records
set done [get_ports {done_valid done_lane done_flow done_state}]
set_output_delay {*}$core -max $outside $done
set_output_delay {*}$core -min 0 $done
set_input_delay {*}$core -max $outside [get_ports done_credit]
set_input_delay {*}$core -min 0 [get_ports done_credit]

# Match records
set_output_delay {*}$core -max $outside [get_ports {match_valid match_data}]
set_output_delay {*}$core -min 0 [get_ports {match_valid match_data}]
set_input_delay {*}$core -max $outside [get_ports match_credit]
set_input_delay {*}$core -min 0 [get_ports match_credit]

# Table access
set access [get_ports {cfg_valid cfg_write cfg_addr cfg_wdata}]
set_input_delay {*}$core -max $outside $access
set_input_delay {*}$core -min 0 $access
set_output_delay {*}$core -max $outside [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$core -min 0 [get_ports {cfg_ack cfg_rdata}]

# Status
set_output_delay {*}$core -max $outside [get_ports {stat_bytes stat_idle}]
set_output_delay {*}$core -min 0 [get_ports {stat_bytes stat_idle}]

# Scan chains
set_input_delay {*}$core -max $outside [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# Scan controls
# Leave scan_en and test_mode free, so that placement and repair time the shift paths as
# well and fix their hold. The tester holds both for many cycles, so they take no budget
# outside the block. Sign-off holds them by case analysis in each mode.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
