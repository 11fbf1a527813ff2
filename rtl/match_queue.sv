// Match record queue

module match_queue
  import firefinch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic [1:0]           push,
  input  logic [2*MATCH_W-1:0] push_record,

  output logic                 match_valid,
  output logic [MATCH_W-1:0]   match_data,
  input  logic                 match_credit,

  output logic                 stop
);

  localparam int DEPTH = 12;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(MATCH_CREDITS + 1);

  // records that can still arrive once lookups stop: two lanes in P, R, M and H
  localparam int IN_FLIGHT = 8;

  // fields that vary: flow, group, state and offset, then lane and sequence
  localparam int STORED_W = MATCH_W - MATCH_OFFSET_LSB + 1 + SEQ_W;
  localparam int PARTITION_W = MATCH_OFFSET_LSB - MATCH_PARTITION_LSB;
  localparam int RESERVED_W = MATCH_LANE_LSB - SEQ_W;

  logic [STORED_W-1:0]  entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic [CREDIT_W-1:0]  credits;
  logic                 pop;
  logic [STORED_W-1:0]  packed_record [2];
  logic [POINTER_W-1:0] second_pointer;
  logic [POINTER_W-1:0] lane1_pointer;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_pack
    logic [MATCH_W-1:0] full;
    assign full = push_record[lane*MATCH_W +: MATCH_W];
    assign packed_record[lane] = {full[MATCH_W-1:MATCH_OFFSET_LSB], full[MATCH_LANE_LSB], full[SEQ_W-1:0]};
  end

  // push lane 0 first
  assign second_pointer = advance(write_pointer);
  assign lane1_pointer = push[0] ? second_pointer : write_pointer;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry

    logic                gated_clk;
    logic                load0;
    logic                load1;
    logic [STORED_W-1:0] entry_q;

    assign load0 = push[0] && write_pointer == e;
    assign load1 = push[1] && lane1_pointer == e;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load0 || load1),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= load0 ? packed_record[0] : packed_record[1];
    end

    assign entry[e] = entry_q;

  end

  // send on credits
  assign pop = count != '0 && credits != '0;
  assign count_next = count + COUNT_W'(push[0]) + COUNT_W'(push[1]) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= CREDIT_W'(MATCH_CREDITS);
      match_valid <= 1'b0;
      stop <= 1'b0;
    end else begin
      if (&push)
        write_pointer <= advance(second_pointer);
      else if (|push)
        write_pointer <= second_pointer;
      if (pop)
        read_pointer <= advance(read_pointer);
      count <= count_next;
      credits <= credits + CREDIT_W'(match_credit) - CREDIT_W'(pop);
      match_valid <= pop;
      stop <= count_next > COUNT_W'(DEPTH - IN_FLIGHT);
    end
  end

  // fill in the constant fields
  always_ff @(posedge clk) begin
    if (pop)
      match_data <= {entry[read_pointer][STORED_W-1:SEQ_W+1],
                     PARTITION_W'(0),
                     entry[read_pointer][SEQ_W],
                     RESERVED_W'(0),
                     entry[read_pointer][SEQ_W-1:0]};
  end

endmodule
