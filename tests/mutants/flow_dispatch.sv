// Dispatcher and flow table, wired as in firefinch_dfa

module flow_dispatch import firefinch_pkg::*; #(
  localparam int PARTITIONS = 4,
  localparam int DESCRIPTOR_W = FLOW_W + GROUP_W + 1 + LINE_W + LENGTH_W + SEQ_W
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  input  logic                            enable,
  input  logic [GROUPS*STATE_W-1:0]       start_states,
  output logic                            sweep_active,
  output logic                            idle,

  input  logic                            descriptor_valid,
  input  logic [DESCRIPTOR_W-1:0]         descriptor_data,
  output logic                            descriptor_take,

  output logic [PARTITIONS-1:0]           disp_valid,
  output logic                            disp_lane,
  output logic [FLOW_W-1:0]               disp_flow,
  output logic [GROUP_W-1:0]              disp_group,
  output logic [STATE_W-1:0]              disp_state,
  output logic [LINE_W-1:0]               disp_line,
  output logic [LENGTH_W-1:0]             disp_length,
  output logic [SEQ_W-1:0]                disp_seq,

  input  logic [PARTITIONS-1:0]           credit_valid,
  input  logic [PARTITIONS-1:0]           credit_lane,

  input  logic [PARTITIONS-1:0]           done_valid,
  input  logic [PARTITIONS*FLOW_W-1:0]    done_flow,
  input  logic [PARTITIONS*STATE_W-1:0]   done_state,
  output logic [PARTITIONS-1:0]           done_credit,
  output logic [PARTITIONS-1:0]           packets_done,

  input  logic [PARTITIONS-1:0]           stat_idle
);

  logic update_valid;
  logic update_complete;
  logic [FLOW_W-1:0] update_flow;
  logic [STATE_W-1:0] update_state;
  logic result_valid;
  logic [STATE_W-1:0] result_state;
  logic result_busy;

  flow_table u_flow_table (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .rst_n            (rst_n),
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

endmodule
