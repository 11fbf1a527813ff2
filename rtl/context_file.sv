// Scan contexts of one lane

module context_file
  import firefinch_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic                         dispatch_valid,
  input  logic [FLOW_W-1:0]            dispatch_flow,
  input  logic [GROUP_W-1:0]           dispatch_group,
  input  logic [STATE_W-1:0]           dispatch_state,
  input  logic [LINE_W-1:0]            dispatch_line,
  input  logic [LENGTH_W-1:0]          dispatch_length,
  input  logic [SEQ_W-1:0]             dispatch_seq,

  output logic [CONTEXTS_PER_LANE-1:0] busy,
  output logic [CONTEXTS_PER_LANE-1:0] lookup_ready,
  output logic [CONTEXTS_PER_LANE-1:0] prime_ready,
  output logic [CONTEXTS_PER_LANE-1:0] bank,

  input  logic [CONTEXTS_PER_LANE-1:0] class0_select,
  input  logic [CONTEXTS_PER_LANE-1:0] class1_select,
  output logic [2*ROW_W-1:0]           class0_rows,
  output logic [2*ROW_W-1:0]           class1_rows,

  input  logic                         pick_valid,
  input  logic                         pick_prime,
  input  logic [CONTEXTS_PER_LANE-1:0] pick_select,
  output logic [CONTEXT_W-1:0]         pick_context,
  output logic [STATE_W-1:0]           pick_state,
  output logic [7:0]                   pick_byte,
  output logic                         pick_bank,
  output logic [WORD_INDEX_W-1:0]      pick_word,
  output logic [2:0]                   pick_byte_select,
  output logic                         pick_half_valid,
  output logic                         pick_last,

  input  logic                         write_valid,
  input  logic                         write_prime,
  input  logic [CONTEXT_W-1:0]         write_context,
  input  logic [STATE_W-1:0]           write_state,
  input  logic [7:0]                   write_byte,
  input  logic                         write_byte_valid,
  input  logic                         write_last,
  input  logic [HASH0_W-1:0]           write_hash0,
  input  logic [HASH1_W-1:0]           write_hash1,
  output logic [FLOW_W-1:0]            write_flow,
  output logic [GROUP_W-1:0]           write_group,
  output logic [SEQ_W-1:0]             write_seq,
  output logic [LENGTH_W-1:0]          write_offset,

  input  logic                         fill_valid,
  input  logic [CONTEXT_W-1:0]         fill_context,
  input  logic [WORD_INDEX_W-1:0]      fill_word,
  input  logic [LINE_W-1:0]            fill_next_line,

  output logic [CONTEXTS_PER_LANE-1:0] request,
  input  logic [CONTEXTS_PER_LANE-1:0] request_select,
  output logic                         request_half,
  output logic [LINE_W-1:0]            request_line,
  output logic [1:0]                   request_word,
  output logic                         request_last,

  output logic [CONTEXTS_PER_LANE-1:0] finishing,
  input  logic [CONTEXTS_PER_LANE-1:0] finish_select,
  output logic [FLOW_W-1:0]            finish_flow,
  output logic [STATE_W-1:0]           finish_state
);

  localparam int N = CONTEXTS_PER_LANE;

  // offset bit that gives the window half of a byte
  localparam int HALF_BIT = 2 + WORD_INDEX_W;

  // packet word index, one bit wider than the packet so it cannot wrap
  localparam int PACKET_WORD_W = LENGTH_W - 2;

  logic [STATE_W-1:0]         state [N];
  logic [7:0]                 current_byte [N];
  logic [ROW_W-1:0]           row0 [N];
  logic [ROW_W-1:0]           row1 [N];
  logic [FLOW_W-1:0]          flow [N];
  logic [GROUP_W-1:0]         group [N];
  logic [SEQ_W-1:0]           seq [N];
  logic [LENGTH_W-1:0]        offset [N];
  logic [LENGTH_W-1:0]        last [N];
  logic [1:0]                 half_valid [N];
  logic [PACKET_WORD_W-1:0]   request_next [N];
  logic [LINE_W-1:0]          next_request_line [N];
  logic [N-1:0]               free_select;

  // lowest free context takes a new packet
  assign free_select = ~busy & (busy + N'(1));

  for (genvar c = 0; c < N; c++) begin : g_context

    logic                     busy_q;
    logic                     inflight_q;
    logic                     finishing_q;
    logic                     byte_valid_q;
    logic                     line_known_q;
    logic                     bank_q;
    logic [STATE_W-1:0]       state_q;
    logic [7:0]               current_byte_q;
    logic [ROW_W-1:0]         row0_q;
    logic [ROW_W-1:0]         row1_q;
    logic [FLOW_W-1:0]        flow_q;
    logic [GROUP_W-1:0]       group_q;
    logic [SEQ_W-1:0]         seq_q;
    logic [LENGTH_W-1:0]      offset_q;
    logic [LENGTH_W-1:0]      last_q;
    logic [1:0]               half_valid_q;
    logic [1:0]               request_count_q;
    logic [PACKET_WORD_W-1:0] request_next_q;
    logic [LINE_W-1:0]        next_request_line_q;

    logic                     dispatch_here;
    logic                     pick_here;
    logic                     write_here;
    logic                     fill_here;
    logic                     request_here;
    logic                     finish_here;
    logic                     gated_clk;
    logic                     crossing;
    logic                     words_left;
    logic                     refill;
    logic [1:0]               refill_clear;
    logic [1:0]               fill_set;
    logic [PACKET_WORD_W-1:0] last_word;
    logic [PACKET_WORD_W-1:0] unrequested;
    logic                     line_end;

    assign dispatch_here = dispatch_valid && free_select[c];
    assign pick_here = pick_valid && pick_select[c];
    assign write_here = write_valid && write_context == c;
    assign fill_here = fill_valid && fill_context == c;
    assign request_here = request_select[c];
    assign finish_here = finish_select[c];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || dispatch_here || pick_here || write_here || fill_here || request_here || finish_here),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    // leaving a half with packet words still unrequested refills it
    assign last_word = PACKET_WORD_W'(last_q[LENGTH_W-1:3]);
    assign crossing = &offset_q[HALF_BIT-1:0];
    assign unrequested = request_next_q + PACKET_WORD_W'(request_count_q) * PACKET_WORD_W'(HALF_WORDS);
    assign words_left = unrequested <= last_word;
    assign refill = write_here && !write_prime && !write_last && crossing && words_left;
    assign refill_clear = refill ? 2'b01 << offset_q[HALF_BIT] : 2'b00;

    // a request that ends a line waits for the next line to arrive with its words
    assign line_end = request_here && ((request_next_q + PACKET_WORD_W'(HALF_WORDS)) & PACKET_WORD_W'(3)) == '0;

    // the last word of a half completes it
    assign fill_set = (fill_here && (fill_word | WORD_INDEX_W'(HALF_WORDS - 1)) == fill_word) ?
                      2'b01 << fill_word[WORD_INDEX_W-1] : 2'b00;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        busy_q <= 1'b0;
        inflight_q <= 1'b0;
        finishing_q <= 1'b0;
        request_count_q <= 2'd0;
      end else if (dispatch_here) begin
        busy_q <= 1'b1;
        inflight_q <= 1'b0;
        finishing_q <= 1'b0;
        byte_valid_q <= 1'b0;
        state_q <= dispatch_state;
        flow_q <= dispatch_flow;
        group_q <= dispatch_group;
        seq_q <= dispatch_seq;
        offset_q <= '0;
        last_q <= dispatch_length;
        half_valid_q <= 2'b00;
        request_count_q <= (PACKET_WORD_W'(dispatch_length[LENGTH_W-1:3]) >= PACKET_WORD_W'(HALF_WORDS)) ? 2'd2 : 2'd1;
        request_next_q <= '0;
        next_request_line_q <= dispatch_line;
        line_known_q <= 1'b1;
      end else begin
        if (pick_here)
          inflight_q <= 1'b1;

        if (write_here) begin
          inflight_q <= 1'b0;
          current_byte_q <= write_byte;
          bank_q <= write_hash0[HASH0_W-1];
          row0_q <= write_hash0[ROW_W-1:0];
          row1_q <= write_hash1;
          if (write_prime) begin
            byte_valid_q <= 1'b1;
          end else begin
            state_q <= write_state;
            byte_valid_q <= write_byte_valid;
            offset_q <= offset_q + 1'b1;
            finishing_q <= write_last;
          end
        end

        half_valid_q <= (half_valid_q | fill_set) & ~refill_clear;
        request_count_q <= request_count_q + {1'b0, refill} - {1'b0, request_here};

        if (request_here)
          request_next_q <= request_next_q + PACKET_WORD_W'(HALF_WORDS);

        if (fill_here && (!line_known_q || line_end))
          next_request_line_q <= fill_next_line;
        if (fill_here)
          line_known_q <= 1'b1;
        else if (line_end)
          line_known_q <= 1'b0;

        if (finish_here) begin
          busy_q <= 1'b0;
          finishing_q <= 1'b0;
        end
      end
    end

    assign lookup_ready[c] = busy_q && byte_valid_q && !inflight_q && !finishing_q;
    assign prime_ready[c] = busy_q && !byte_valid_q && !inflight_q && !finishing_q &&
                            half_valid_q[offset_q[HALF_BIT]];
    assign request[c] = request_count_q != 2'd0 && line_known_q;

    // context outputs
    assign busy[c] = busy_q;
    assign finishing[c] = finishing_q;
    assign bank[c] = bank_q;
    assign state[c] = state_q;
    assign current_byte[c] = current_byte_q;
    assign row0[c] = row0_q;
    assign row1[c] = row1_q;
    assign flow[c] = flow_q;
    assign group[c] = group_q;
    assign seq[c] = seq_q;
    assign offset[c] = offset_q;
    assign last[c] = last_q;
    assign half_valid[c] = half_valid_q;
    assign request_next[c] = request_next_q;
    assign next_request_line[c] = next_request_line_q;

  end

  // bank rows of each class's oldest candidate
  always_comb begin
    class0_rows = '0;
    class1_rows = '0;
    for (int c = 0; c < N; c++) begin
      if (class0_select[c])
        class0_rows = class0_rows | {row1[c], row0[c]};
      if (class1_select[c])
        class1_rows = class1_rows | {row1[c], row0[c]};
    end
  end

  // fields of the picked context
  always_comb begin
    logic [LENGTH_W-1:0] picked_offset;
    logic [LENGTH_W-1:0] picked_last;
    logic [LENGTH_W-1:0] read_offset;
    logic [1:0]          picked_half_valid;

    pick_context = '0;
    pick_state = '0;
    pick_byte = '0;
    pick_bank = 1'b0;
    picked_offset = '0;
    picked_last = '0;
    picked_half_valid = 2'b00;
    for (int c = 0; c < N; c++) begin
      if (pick_select[c]) begin
        pick_context = pick_context | CONTEXT_W'(c);
        pick_state = pick_state | state[c];
        pick_byte = pick_byte | current_byte[c];
        pick_bank = pick_bank | bank[c];
        picked_offset = picked_offset | offset[c];
        picked_last = picked_last | last[c];
        picked_half_valid = picked_half_valid | half_valid[c];
      end
    end

    // a lookup reads the word of the byte after it, a prime pass its own
    read_offset = pick_prime ? picked_offset : picked_offset + 1'b1;
    pick_word = read_offset[HALF_BIT:3];
    pick_byte_select = read_offset[2:0];
    pick_half_valid = picked_half_valid[read_offset[HALF_BIT]];
    pick_last = picked_offset == picked_last;
  end

  // packet fields for the match record
  assign write_flow = flow[write_context];
  assign write_group = group[write_context];
  assign write_seq = seq[write_context];
  assign write_offset = offset[write_context];

  // next request of the granted context
  always_comb begin
    logic [PACKET_WORD_W-1:0] next_word;
    logic [PACKET_WORD_W-1:0] last_word;

    next_word = '0;
    last_word = '0;
    request_line = '0;
    for (int c = 0; c < N; c++) begin
      if (request_select[c]) begin
        next_word = next_word | request_next[c];
        last_word = last_word | PACKET_WORD_W'(last[c][LENGTH_W-1:3]);
        request_line = request_line | next_request_line[c];
      end
    end
    request_half = next_word[WORD_INDEX_W-1];
    request_word = next_word[1:0];
    request_last = last_word < next_word + PACKET_WORD_W'(HALF_WORDS);
  end

  // final state of the finishing context
  always_comb begin
    finish_flow = '0;
    finish_state = '0;
    for (int c = 0; c < N; c++) begin
      if (finish_select[c]) begin
        finish_flow = finish_flow | flow[c];
        finish_state = finish_state | state[c];
      end
    end
  end

endmodule
