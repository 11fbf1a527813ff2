# Global route: hold padding where repair left misses, slew repair after the stage's
# hold repair, and slack

source $::env(TOP_FLOW)/clock.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_fix.tcl
set report $::env(REPORTS_DIR)/5_grt_slack.rpt
file delete $report
estimate_parasitics -global_routing
top_corner_slack "grt repaired" $report

global_route -start_incremental
# Clock gates, leaves, port registers and partition pin drivers, judged on these
# estimates before the repair below, which then sees the edits (grt_clock.tcl)
source $::env(TOP_FLOW)/grt_clock.tcl

# The stage's hold repair comes after its slew repair: in the second build its 1,308
# hold buffers left drivers at 270 to 290 ps of slew here (over the flow's target),
# which the extracted layout put at up to 400 ps against the 320 ps limit. Repair slew
# and load again with these parasitics, then setup and hold once more, since the new
# buffers and sizes cost setup (25 ps on a trial of the second build's database).
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper

# Legalise the new buffers
# Without this, the release run's new buffers overlapped their neighbours and left
# 19 M1 shorts and spacing markers that detailed routing could not clear.
detailed_placement
check_placement -verbose

# Pad the data pins that repair could not bring to hold; a partition's pins fed from a
# top input port get 60 ps. In the second build, scan_in[12] to u_partition_0/scan_in[2]
# read +46.4 ps of hold here at SS and -5.6 ps once extracted: the input delay's
# reference register (at the mean arrival of the clock's registers) came 73 ps earlier
# on the routed tree, the partition's clock pin only 31 ps earlier.
estimate_parasitics -global_routing
cfix_hold_pad_endpoints 12 10 10 3000 grt_hold_pad 60

# Keep more hold at input ports and from clk to ctrl_clk
# With the fourth build's layout and the current constraints, s_axis_tdata[254] to
# u_ingress.write_data[254] missed hold by 2.9 ps at FF once extracted. Two paths from
# the configuration bridge (clk) to the control registers (ctrl_clk) missed by 8.5 ps
# at SS. The estimates here put the clk register tree 81 ps late at SS against the
# extracted layout and the ctrl_clk tree 23 ps late (run record "Clock arrivals:
# global-route estimates against the extracted top"), so clk launches about 58 ps
# earlier against ctrl_clk than the estimate says. Paths from ctrl_clk to clk gain as
# much, and need no more than the stage's margin. In the first clean build the
# estimate was 78 ps off: s_axil_bresp[0] kept 70.0 ps here and missed by 8.1 ps at SS
# once extracted, so these paths keep 100 ps.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![regexp {^(scan_en|test_mode|rst_n|ctrl_rst_n)$} [get_full_name $port]] } {
    lappend data_inputs $port
  }
}
cfix_hold_pad_endpoints 12 20 10 1000 grt_input_pad 60 [list -from $data_inputs]
cfix_hold_pad_endpoints 12 100 10 500 grt_crossing_pad 60 [list -from [get_clocks clk] -to [get_clocks ctrl_clk]]

# Keep more hold on paths out of the partitions
# The partition's timing view reads clock to output later than the partition's own
# layout gives it in flat timing: on the release run, hold from u_partition_1's
# cfg_rdata[8] to u_config_bridge.rdata_in[1][8] read +42.6 ps at FF on the views and
# +0.9 ps flat. The views now leave out the output load, which takes about 20 ps of
# that away, and these paths keep 30 ps.
set partition_outputs [get_pins -of_objects [get_cells u_partition_*] -filter "direction == output"]
cfix_hold_pad_endpoints 12 30 10 1500 grt_partition_pad 60 [list -through $partition_outputs]

# Keep more hold on paths into the partitions
# In the first clean build flat timing read hold into the partitions 5.9 ps worse than
# the views at FF and 10.3 ps worse at SS, and u_dispatcher.done_credit[2] to
# u_partition_2/done_credit_q missed by 2.9 ps at FF flat while the views gave
# +3.0 ps. These paths kept 25 ps. With the derated views of commit 5ddb464 the views
# read within 2 ps of flat timing at FF, but this stage puts the top's registers late
# against the partitions' clock pins: at FF the mean clock of the 325 top registers on
# each partition's ports came 41 ps earlier once extracted in the clean run of af31f8c
# (503.5 to 462.2 ps) and 44 ps earlier in the second top build on the new views
# (509.7 to 465.7 ps), while partition 2's clock pin moved 1.3 and 0.7 ps. The worst
# path into a partition kept +7.5 ps in flat timing in the first of those and missed
# by 2.9 ps in the second (u_match_merge.match_credit[2] to u_partition_2's
# match_credit_q, which read +36.7 ps here and lost 41.6 ps on the views once extracted),
# so these paths keep 55 ps here, as the match FIFO's inputs do (run record "Top built on the
# derated partition views").
set partition_inputs [get_pins -of_objects [get_cells u_partition_*] -filter "direction == input"]
cfix_hold_pad_endpoints 12 55 10 1500 grt_partition_in_pad 60 [list -to $partition_inputs] 1

# Keep more hold on the match FIFO's inputs
# In the second clean build (commit 857fda5) the FIFO's write data missed hold by
# 19.1 ps at FF once extracted (wd_in[0]; also wd_in[25], [38] and [24]) where this
# stage read +19.8 ps. Over the FIFO's 66 input pins the extracted layout read hold 19 ps
# worse than this stage on average and up to 44 ps worse (we_in) at FF, and 23 ps and
# 61 ps worse at SS: the writing registers sit on the match stage's gated branch, whose
# clock and data wires this stage puts about 50% over their extracted load, while the
# FIFO clock comes through its feed repeater and the SRAM clock buffer 116 um apart
# (run record "Second clean sign-off run", "Top: hold at the match FIFO"). These pins had at
# least 645 ps of setup at SS here, so they keep 55 ps. The flow table's inputs read
# hold 6 to 16 ps worse on average and up to 58 ps worse at FF, and kept as little as
# 8.2 ps when extracted; those under 30 ps here had at least 86 ps of setup at SS, which
# two pad buffers leave, so they keep 30 ps. The packet buffer's inputs read hold 7 to
# 28 ps better when extracted and keep the stage's margin.
set fifo_inputs [get_pins -of_objects [get_cells u_match_merge.u_fifo.u_macro] -filter "direction == input"]
cfix_hold_pad_endpoints 12 55 10 500 grt_fifo_pad 60 [list -to $fifo_inputs] 1
set table_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" u_flow_table.*] \
                    -filter "direction == input"]
cfix_hold_pad_endpoints 12 30 2 500 grt_table_pad 60 [list -to $table_inputs] 1
global_route -end_incremental
# The clock buffers that the port register moves left without loads
grt_clock_delete_emptied
estimate_parasitics -placement
estimate_parasitics -global_routing
top_corner_slack "grt" $report
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_approved_cells "global route repair"
report_partition_balance "grt" $report
