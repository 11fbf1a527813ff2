// firefinch-dfa top level

module firefinch_dfa import firefinch_pkg::*; (
  input  logic                       clk,
  input  logic                       ctrl_clk,
  input  logic                       rst_n,
  input  logic                       ctrl_rst_n,

  input  logic [255:0]               s_axis_tdata,
  input  logic [31:0]                s_axis_tkeep,
  input  logic                       s_axis_tlast,
  input  logic [16:0]                s_axis_tuser,
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,

  output logic [MATCH_W-1:0]         m_axis_tdata,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,

  input  logic [15:0]                s_axil_awaddr,
  input  logic                       s_axil_awvalid,
  output logic                       s_axil_awready,
  input  logic [31:0]                s_axil_wdata,
  input  logic [3:0]                 s_axil_wstrb,
  input  logic                       s_axil_wvalid,
  output logic                       s_axil_wready,
  output logic [1:0]                 s_axil_bresp,
  output logic                       s_axil_bvalid,
  input  logic                       s_axil_bready,
  input  logic [15:0]                s_axil_araddr,
  input  logic                       s_axil_arvalid,
  output logic                       s_axil_arready,
  output logic [31:0]                s_axil_rdata,
  output logic [1:0]                 s_axil_rresp,
  output logic                       s_axil_rvalid,
  input  logic                       s_axil_rready,

  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int PARTITIONS = 4;
  localparam int DESCRIPTOR_W = FLOW_W + GROUP_W + 1 + LINE_W + LENGTH_W + SEQ_W;
  localparam int OWN_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_CTRL_SCAN_CHAINS;

  // resets
  logic core_rst_n;
  logic control_rst_n;
  logic [PARTITIONS-1:0] partition_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_control_reset (
    .clk        (ctrl_clk),
    .rst_n      (ctrl_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (control_rst_n)
  );

  // Delay the reset to the partitions by four cycles, and its start at the register
  // bridge by eight. A table access that the bridge issued before the core reset then
  // takes effect in the partitions and is answered before the control side sees the
  // core in reset, so an access cut by the reset answers SLVERR only if it had no
  // effect. The bridge leaves reset two cycles before the partitions, and an access
  // that it takes reaches them four cycles after that at the soonest.
  logic [7:0] reset_delay_n;
  logic bridge_rst_n;

  always_ff @(posedge clk) begin
    reset_delay_n <= {reset_delay_n[6:0], core_rst_n};
    partition_rst_n <= {PARTITIONS{reset_delay_n[1]}};
  end

  assign bridge_rst_n = reset_delay_n[1] || reset_delay_n[7];

  // ingress and packet buffer
  logic sweep_active;
  logic [1:0] line_count;
  logic [LINE_W-1:0] line_head;
  logic line_take;
  logic write_valid;
  logic [LINE_W-1:0] write_line;
  logic [255:0] write_data;
  logic link_valid;
  logic [LINE_W-1:0] link_line;
  logic [LINE_W-1:0] link_next;
  logic descriptor_valid;
  logic [DESCRIPTOR_W-1:0] descriptor_data;
  logic descriptor_take;
  logic oversize_pulse;
  logic malformed_pulse;

  ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .sweep_active     (sweep_active),
    .line_count       (line_count),
    .line_head        (line_head),
    .line_take        (line_take),
    .write_valid      (write_valid),
    .write_line       (write_line),
    .write_data       (write_data),
    .link_valid       (link_valid),
    .link_line        (link_line),
    .link_next        (link_next),
    .descriptor_valid (descriptor_valid),
    .descriptor_data  (descriptor_data),
    .descriptor_take  (descriptor_take),
    .oversize_pulse   (oversize_pulse),
    .malformed_pulse  (malformed_pulse)
  );

  // partition port buses
  logic [PARTITIONS-1:0] fill_req_valid;
  logic [PARTITIONS-1:0] fill_req_lane;
  logic [PARTITIONS*CONTEXT_W-1:0] fill_req_context;
  logic [PARTITIONS-1:0] fill_req_half;
  logic [PARTITIONS*LINE_W-1:0] fill_req_line;
  logic [PARTITIONS*2-1:0] fill_req_word;
  logic [PARTITIONS-1:0] fill_req_last;
  logic [PARTITIONS-1:0] fill_req_credit;
  logic [PARTITIONS-1:0] fill_valid;
  logic [PARTITIONS-1:0] fill_lane;
  logic [PARTITIONS*CONTEXT_W-1:0] fill_context;
  logic [PARTITIONS*WORD_INDEX_W-1:0] fill_word;
  logic [PARTITIONS*64-1:0] fill_data;
  logic [PARTITIONS*LINE_W-1:0] fill_next_line;

  logic [PARTITIONS-1:0] disp_valid;
  logic disp_lane;
  logic [FLOW_W-1:0] disp_flow;
  logic [GROUP_W-1:0] disp_group;
  logic [STATE_W-1:0] disp_state;
  logic [LINE_W-1:0] disp_line;
  logic [LENGTH_W-1:0] disp_length;
  logic [SEQ_W-1:0] disp_seq;
  logic [PARTITIONS-1:0] credit_valid;
  logic [PARTITIONS-1:0] credit_lane;
  logic [PARTITIONS-1:0] done_valid;
  // The flow table needs no lane from a done record.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS-1:0] done_lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PARTITIONS*FLOW_W-1:0] done_flow;
  logic [PARTITIONS*STATE_W-1:0] done_state;
  logic [PARTITIONS-1:0] done_credit;
  logic [PARTITIONS-1:0] match_valid;
  logic [PARTITIONS*MATCH_W-1:0] match_data;
  logic [PARTITIONS-1:0] match_credit;
  logic cfg_valid;
  logic cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [PARTITIONS-1:0] cfg_ack;
  logic [PARTITIONS*32-1:0] cfg_rdata;
  logic [PARTITIONS*2-1:0] stat_bytes;
  logic [PARTITIONS-1:0] stat_idle;

  packet_buffer u_packet_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .write_valid      (write_valid),
    .write_line       (write_line),
    .write_data       (write_data),
    .link_valid       (link_valid),
    .link_line        (link_line),
    .link_next        (link_next),
    .line_count       (line_count),
    .line_head        (line_head),
    .line_take        (line_take),
    .fill_req_valid   (fill_req_valid),
    .fill_req_lane    (fill_req_lane),
    .fill_req_context (fill_req_context),
    .fill_req_half    (fill_req_half),
    .fill_req_line    (fill_req_line),
    .fill_req_word    (fill_req_word),
    .fill_req_last    (fill_req_last),
    .fill_req_credit  (fill_req_credit),
    .fill_valid       (fill_valid),
    .fill_lane        (fill_lane),
    .fill_context     (fill_context),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .fill_next_line   (fill_next_line)
  );

  // flow table and dispatcher
  logic enable;
  logic [GROUPS*STATE_W-1:0] start_states;
  logic idle;
  logic update_valid;
  logic update_complete;
  logic [FLOW_W-1:0] update_flow;
  logic [STATE_W-1:0] update_state;
  logic result_valid;
  logic [STATE_W-1:0] result_state;
  logic result_busy;
  logic [PARTITIONS-1:0] packets_done;

  flow_table u_flow_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .update_valid    (update_valid),
    .update_complete (update_complete),
    .update_flow     (update_flow),
    .update_state    (update_state),
    .result_valid    (result_valid),
    .result_state    (result_state),
    .result_busy     (result_busy),
    .sweep_active    (sweep_active)
  );

  dispatcher u_dispatcher (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .enable           (enable),
    .start_states     (start_states),
    .sweep_active     (sweep_active),
    .idle             (idle),
    .descriptor_valid (descriptor_valid),
    .descriptor_data  (descriptor_data),
    .descriptor_take  (descriptor_take),
    .update_valid     (update_valid),
    .update_complete  (update_complete),
    .update_flow      (update_flow),
    .update_state     (update_state),
    .result_valid     (result_valid),
    .result_state     (result_state),
    .result_busy      (result_busy),
    .disp_valid       (disp_valid),
    .disp_lane        (disp_lane),
    .disp_flow        (disp_flow),
    .disp_group       (disp_group),
    .disp_state       (disp_state),
    .disp_line        (disp_line),
    .disp_length      (disp_length),
    .disp_seq         (disp_seq),
    .credit_valid     (credit_valid),
    .credit_lane      (credit_lane),
    .done_valid       (done_valid),
    .done_flow        (done_flow),
    .done_state       (done_state),
    .done_credit      (done_credit),
    .packets_done     (packets_done),
    .stat_idle        (stat_idle)
  );

  // match stream
  logic record_sent;

  match_merge u_match_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .match_valid   (match_valid),
    .match_data    (match_data),
    .match_credit  (match_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .record_sent   (record_sent)
  );

  // register access across the two clocks
  logic core_active;
  logic control_active;
  logic request_toggle;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic request_strobe_ok;
  logic response_toggle;
  logic [31:0] response_data;
  logic [1:0] response_code;

  control_regs u_control_regs (
    .ctrl_clk          (ctrl_clk),
    .rst_n             (control_rst_n),
    .test_mode         (test_mode),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .core_active       (core_active),
    .control_active    (control_active),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe_ok (request_strobe_ok),
    .response_toggle   (response_toggle),
    .response_data     (response_data),
    .response_code     (response_code)
  );

  config_bridge u_config_bridge (
    .clk               (clk),
    .rst_n             (bridge_rst_n),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .control_active    (control_active),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe_ok (request_strobe_ok),
    .core_active       (core_active),
    .response_toggle   (response_toggle),
    .response_data     (response_data),
    .response_code     (response_code),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .stat_bytes        (stat_bytes),
    .packets_done      (packets_done),
    .record_sent       (record_sent),
    .oversize_pulse    (oversize_pulse),
    .malformed_pulse   (malformed_pulse),
    .idle              (idle),
    .sweep_active      (sweep_active),
    .enable            (enable),
    .start_states      (start_states)
  );

  // The top's own chains are tied off here and stitched by scan insertion.
  assign scan_out[OWN_CHAINS-1:0] = '0;

  // lookup partitions
  lookup_partition u_partition_0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[OWN_CHAINS + 0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[OWN_CHAINS + 0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .disp_valid       (disp_valid[0]),
    .disp_lane        (disp_lane),
    .disp_flow        (disp_flow),
    .disp_group       (disp_group),
    .disp_state       (disp_state),
    .disp_line        (disp_line),
    .disp_length      (disp_length),
    .disp_seq         (disp_seq),
    .credit_valid     (credit_valid[0]),
    .credit_lane      (credit_lane[0]),
    .fill_req_valid   (fill_req_valid[0]),
    .fill_req_lane    (fill_req_lane[0]),
    .fill_req_context (fill_req_context[0*CONTEXT_W +: CONTEXT_W]),
    .fill_req_half    (fill_req_half[0]),
    .fill_req_line    (fill_req_line[0*LINE_W +: LINE_W]),
    .fill_req_word    (fill_req_word[0*2 +: 2]),
    .fill_req_last    (fill_req_last[0]),
    .fill_req_credit  (fill_req_credit[0]),
    .fill_valid       (fill_valid[0]),
    .fill_lane        (fill_lane[0]),
    .fill_context     (fill_context[0*CONTEXT_W +: CONTEXT_W]),
    .fill_word        (fill_word[0*WORD_INDEX_W +: WORD_INDEX_W]),
    .fill_data        (fill_data[0*64 +: 64]),
    .fill_next_line   (fill_next_line[0*LINE_W +: LINE_W]),
    .done_valid       (done_valid[0]),
    .done_lane        (done_lane[0]),
    .done_flow        (done_flow[0*FLOW_W +: FLOW_W]),
    .done_state       (done_state[0*STATE_W +: STATE_W]),
    .done_credit      (done_credit[0]),
    .match_valid      (match_valid[0]),
    .match_data       (match_data[0*MATCH_W +: MATCH_W]),
    .match_credit     (match_credit[0]),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (cfg_rdata[0*32 +: 32]),
    .stat_bytes       (stat_bytes[0*2 +: 2]),
    .stat_idle        (stat_idle[0])
  );

  lookup_partition u_partition_1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[OWN_CHAINS + 1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[OWN_CHAINS + 1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .disp_valid       (disp_valid[1]),
    .disp_lane        (disp_lane),
    .disp_flow        (disp_flow),
    .disp_group       (disp_group),
    .disp_state       (disp_state),
    .disp_line        (disp_line),
    .disp_length      (disp_length),
    .disp_seq         (disp_seq),
    .credit_valid     (credit_valid[1]),
    .credit_lane      (credit_lane[1]),
    .fill_req_valid   (fill_req_valid[1]),
    .fill_req_lane    (fill_req_lane[1]),
    .fill_req_context (fill_req_context[1*CONTEXT_W +: CONTEXT_W]),
    .fill_req_half    (fill_req_half[1]),
    .fill_req_line    (fill_req_line[1*LINE_W +: LINE_W]),
    .fill_req_word    (fill_req_word[1*2 +: 2]),
    .fill_req_last    (fill_req_last[1]),
    .fill_req_credit  (fill_req_credit[1]),
    .fill_valid       (fill_valid[1]),
    .fill_lane        (fill_lane[1]),
    .fill_context     (fill_context[1*CONTEXT_W +: CONTEXT_W]),
    .fill_word        (fill_word[1*WORD_INDEX_W +: WORD_INDEX_W]),
    .fill_data        (fill_data[1*64 +: 64]),
    .fill_next_line   (fill_next_line[1*LINE_W +: LINE_W]),
    .done_valid       (done_valid[1]),
    .done_lane        (done_lane[1]),
    .done_flow        (done_flow[1*FLOW_W +: FLOW_W]),
    .done_state       (done_state[1*STATE_W +: STATE_W]),
    .done_credit      (done_credit[1]),
    .match_valid      (match_valid[1]),
    .match_data       (match_data[1*MATCH_W +: MATCH_W]),
    .match_credit     (match_credit[1]),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[1]),
    .cfg_rdata        (cfg_rdata[1*32 +: 32]),
    .stat_bytes       (stat_bytes[1*2 +: 2]),
    .stat_idle        (stat_idle[1])
  );

  lookup_partition u_partition_2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[OWN_CHAINS + 2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[OWN_CHAINS + 2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .disp_valid       (disp_valid[2]),
    .disp_lane        (disp_lane),
    .disp_flow        (disp_flow),
    .disp_group       (disp_group),
    .disp_state       (disp_state),
    .disp_line        (disp_line),
    .disp_length      (disp_length),
    .disp_seq         (disp_seq),
    .credit_valid     (credit_valid[2]),
    .credit_lane      (credit_lane[2]),
    .fill_req_valid   (fill_req_valid[2]),
    .fill_req_lane    (fill_req_lane[2]),
    .fill_req_context (fill_req_context[2*CONTEXT_W +: CONTEXT_W]),
    .fill_req_half    (fill_req_half[2]),
    .fill_req_line    (fill_req_line[2*LINE_W +: LINE_W]),
    .fill_req_word    (fill_req_word[2*2 +: 2]),
    .fill_req_last    (fill_req_last[2]),
    .fill_req_credit  (fill_req_credit[2]),
    .fill_valid       (fill_valid[2]),
    .fill_lane        (fill_lane[2]),
    .fill_context     (fill_context[2*CONTEXT_W +: CONTEXT_W]),
    .fill_word        (fill_word[2*WORD_INDEX_W +: WORD_INDEX_W]),
    .fill_data        (fill_data[2*64 +: 64]),
    .fill_next_line   (fill_next_line[2*LINE_W +: LINE_W]),
    .done_valid       (done_valid[2]),
    .done_lane        (done_lane[2]),
    .done_flow        (done_flow[2*FLOW_W +: FLOW_W]),
    .done_state       (done_state[2*STATE_W +: STATE_W]),
    .done_credit      (done_credit[2]),
    .match_valid      (match_valid[2]),
    .match_data       (match_data[2*MATCH_W +: MATCH_W]),
    .match_credit     (match_credit[2]),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[2]),
    .cfg_rdata        (cfg_rdata[2*32 +: 32]),
    .stat_bytes       (stat_bytes[2*2 +: 2]),
    .stat_idle        (stat_idle[2])
  );

  lookup_partition u_partition_3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[OWN_CHAINS + 3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out         (scan_out[OWN_CHAINS + 3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .disp_valid       (disp_valid[3]),
    .disp_lane        (disp_lane),
    .disp_flow        (disp_flow),
    .disp_group       (disp_group),
    .disp_state       (disp_state),
    .disp_line        (disp_line),
    .disp_length      (disp_length),
    .disp_seq         (disp_seq),
    .credit_valid     (credit_valid[3]),
    .credit_lane      (credit_lane[3]),
    .fill_req_valid   (fill_req_valid[3]),
    .fill_req_lane    (fill_req_lane[3]),
    .fill_req_context (fill_req_context[3*CONTEXT_W +: CONTEXT_W]),
    .fill_req_half    (fill_req_half[3]),
    .fill_req_line    (fill_req_line[3*LINE_W +: LINE_W]),
    .fill_req_word    (fill_req_word[3*2 +: 2]),
    .fill_req_last    (fill_req_last[3]),
    .fill_req_credit  (fill_req_credit[3]),
    .fill_valid       (fill_valid[3]),
    .fill_lane        (fill_lane[3]),
    .fill_context     (fill_context[3*CONTEXT_W +: CONTEXT_W]),
    .fill_word        (fill_word[3*WORD_INDEX_W +: WORD_INDEX_W]),
    .fill_data        (fill_data[3*64 +: 64]),
    .fill_next_line   (fill_next_line[3*LINE_W +: LINE_W]),
    .done_valid       (done_valid[3]),
    .done_lane        (done_lane[3]),
    .done_flow        (done_flow[3*FLOW_W +: FLOW_W]),
    .done_state       (done_state[3*STATE_W +: STATE_W]),
    .done_credit      (done_credit[3]),
    .match_valid      (match_valid[3]),
    .match_data       (match_data[3*MATCH_W +: MATCH_W]),
    .match_credit     (match_credit[3]),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[3]),
    .cfg_rdata        (cfg_rdata[3*32 +: 32]),
    .stat_bytes       (stat_bytes[3*2 +: 2]),
    .stat_idle        (stat_idle[3])
  );

endmodule
