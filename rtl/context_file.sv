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
  output logic                         prime_any,
  output logic [CONTEXTS_PER_LANE-1:0] bank,

  input  logic [CONTEXTS_PER_LANE-1:0] class0_select,
  input  logic [CONTEXTS_PER_LANE-1:0] class1_select,
  output logic [2*ROW_W-1:0]           class0_rows,
  output logic [2*ROW_W-1:0]           class1_rows,

  input  logic [CONTEXTS_PER_LANE-1:0] prime_select,
  input  logic                         pick_valid,
  input  logic                         pick_prime,
  input  logic                         pick_class,
  output logic [CONTEXT_W-1:0]         pick_context,
  output logic [STATE_W-1:0]           pick_state,
  output logic [7:0]                   pick_byte,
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
  logic [1:0]                 request_count [N];
  logic [N-1:0]               free_select;
  logic [N-1:0]               prime_next;
  logic [LENGTH_W-1:0]        write_next_offset;
  logic [1:0]                 write_left_half;
  logic                       write_refill;
  logic [PACKET_WORD_W-1:0]   request_advance;
  logic                       request_line_end;

  // place a packet in the lowest free context
  first_one #(
    .WIDTH (N)
  ) u_free (
    .request (~busy),
    .select  (free_select)
  );

  for (genvar c = 0; c < N; c++) begin : g_context

    logic                     busy_q;
    logic                     inflight_q;
    logic                     lookup_ready_q;
    logic                     prime_ready_q;
    logic                     prime_waiting;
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
    logic                     refill;
    logic [1:0]               refill_clear;
    logic [1:0]               fill_set;
    logic                     line_end;

    assign dispatch_here = dispatch_valid && free_select[c];
    assign pick_here = pick_valid && (pick_prime ? prime_select[c] : pick_class ? class1_select[c] : class0_select[c]);
    assign write_here = write_valid && write_context == c;
    assign fill_here = fill_valid && fill_context == c;
    assign request_here = request_select[c];
    assign finish_here = finish_select[c];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || dispatch_here || write_here || fill_here || request_here || finish_here),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    assign refill = write_here && write_refill;
    assign refill_clear = refill ? write_left_half : 2'b00;
    assign line_end = request_here && request_line_end;

    // complete a half on its last word
    assign fill_set = (fill_here && (fill_word | WORD_INDEX_W'(HALF_WORDS - 1)) == fill_word) ?
                      2'b01 << fill_word[WORD_INDEX_W-1] : 2'b00;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        busy_q <= 1'b0;
        finishing_q <= 1'b0;
        request_count_q <= 2'd0;
      end else if (dispatch_here) begin
        busy_q <= 1'b1;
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
        if (write_here) begin
          current_byte_q <= write_byte;
          bank_q <= write_hash0[HASH0_W-1];
          row0_q <= write_hash0[ROW_W-1:0];
          row1_q <= write_hash1;
          if (write_prime) begin
            byte_valid_q <= 1'b1;
          end else begin
            state_q <= write_state;
            byte_valid_q <= write_byte_valid;
            offset_q <= write_next_offset;
            finishing_q <= write_last;
          end
        end

        half_valid_q <= (half_valid_q | fill_set) & ~refill_clear;
        request_count_q <= request_count_q + {1'b0, refill} - {1'b0, request_here};

        if (request_here)
          request_next_q <= request_advance;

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

    // The in-flight and ready flags stay outside the gate because the pick settles late in the
    // cycle. Ready is kept as a flop of its own to start the pick from a register.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight_q <= 1'b0;
        lookup_ready_q <= 1'b0;
      end else if (pick_here) begin
        inflight_q <= 1'b1;
        lookup_ready_q <= 1'b0;
      end else if (write_here) begin
        inflight_q <= 1'b0;
        lookup_ready_q <= write_prime || (write_byte_valid && !write_last);
      end
    end

    // Prime readiness is registered a cycle late for the same reason. Only a pick withdraws it.
    assign prime_waiting = busy_q && !byte_valid_q && !inflight_q && !finishing_q && half_valid_q[offset_q[HALF_BIT]];

    assign prime_next[c] = prime_waiting && !pick_here;

    always_ff @(posedge clk) begin
      if (!rst_n)
        prime_ready_q <= 1'b0;
      else
        prime_ready_q <= prime_next[c];
    end

    assign lookup_ready[c] = lookup_ready_q;
    assign prime_ready[c] = prime_ready_q;
    assign request[c] = request_count_q != 2'd0 && line_known_q;

    // expose the fields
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
    assign request_count[c] = request_count_q;
    assign next_request_line[c] = next_request_line_q;

  end

  // register whether any prime pass waits
  always_ff @(posedge clk) begin
    if (!rst_n)
      prime_any <= 1'b0;
    else
      prime_any <= |prime_next;
  end

  // select the rows of each class's oldest
  logic [N*2*ROW_W-1:0] rows_data;

  for (genvar c = 0; c < N; c++) begin : g_rows
    assign rows_data[c*2*ROW_W +: 2*ROW_W] = {row1[c], row0[c]};
  end

  select_mux #(
    .ENTRIES (N),
    .WIDTH   (2 * ROW_W)
  ) u_class0_rows (
    .select (class0_select),
    .data   (rows_data),
    .result (class0_rows)
  );

  select_mux #(
    .ENTRIES (N),
    .WIDTH   (2 * ROW_W)
  ) u_class1_rows (
    .select (class1_select),
    .data   (rows_data),
    .result (class1_rows)
  );

  // mux every candidate before the pick settles
  localparam int PICK_W = CONTEXT_W + STATE_W + 8 + 2 * LENGTH_W + 2;

  logic [N*PICK_W-1:0]      pick_data;
  logic [N-1:0]             candidate_select [3];
  logic [CONTEXT_W-1:0]     candidate_context [3];
  logic [STATE_W-1:0]       candidate_state [3];
  logic [7:0]               candidate_byte [3];
  logic [WORD_INDEX_W-1:0]  candidate_word [3];
  logic [2:0]               candidate_byte_select [3];
  logic [2:0]               candidate_half_valid;
  logic [2:0]               candidate_last;

  for (genvar c = 0; c < N; c++) begin : g_pick_data
    assign pick_data[c*PICK_W +: PICK_W] = {CONTEXT_W'(c), state[c], current_byte[c], offset[c], last[c], half_valid[c]};
  end

  assign candidate_select[0] = class0_select;
  assign candidate_select[1] = class1_select;
  assign candidate_select[2] = prime_select;

  for (genvar set = 0; set < 3; set++) begin : g_candidate

    logic [LENGTH_W-1:0] picked_offset;
    logic [LENGTH_W-1:0] picked_last;
    logic [LENGTH_W-1:0] read_offset;
    logic [1:0]          picked_half_valid;

    select_mux #(
      .ENTRIES (N),
      .WIDTH   (PICK_W)
    ) u_select (
      .select (candidate_select[set]),
      .data   (pick_data),
      .result ({candidate_context[set], candidate_state[set], candidate_byte[set], picked_offset, picked_last,
                picked_half_valid})
    );

    // address the next byte, or a prime pass's own
    assign read_offset = (set == 2) ? picked_offset : picked_offset + 1'b1;
    assign candidate_word[set] = read_offset[HALF_BIT:3];
    assign candidate_byte_select[set] = read_offset[2:0];
    assign candidate_half_valid[set] = picked_half_valid[read_offset[HALF_BIT]];
    assign candidate_last[set] = set != 2 && picked_offset == picked_last;

  end

  // select the picked candidate
  always_comb begin
    logic [1:0] set;

    set = pick_prime ? 2'd2 : {1'b0, pick_class};
    pick_context = candidate_context[set];
    pick_state = candidate_state[set];
    pick_byte = pick_class ? candidate_byte[1] : candidate_byte[0];
    pick_word = candidate_word[set];
    pick_byte_select = candidate_byte_select[set];
    pick_half_valid = candidate_half_valid[set];
    pick_last = candidate_last[set];
  end

  // read the record fields
  assign write_flow = flow[write_context];
  assign write_group = group[write_context];
  assign write_seq = seq[write_context];
  assign write_offset = offset[write_context];

  // refill a half on leaving it
  always_comb begin
    logic [PACKET_WORD_W-1:0] last_word;
    logic [PACKET_WORD_W-1:0] unrequested;

    last_word = PACKET_WORD_W'(last[write_context][LENGTH_W-1:3]);
    unrequested = request_next[write_context] + PACKET_WORD_W'(request_count[write_context]) * PACKET_WORD_W'(HALF_WORDS);
    write_next_offset = write_offset + 1'b1;
    write_left_half = 2'b01 << write_offset[HALF_BIT];
    write_refill = write_valid && !write_prime && !write_last && &write_offset[HALF_BIT-1:0] && unrequested <= last_word;
  end

  // read the granted request
  localparam int REQUEST_W = 2 * PACKET_WORD_W + LINE_W;

  logic [N*REQUEST_W-1:0]   request_data;
  logic [PACKET_WORD_W-1:0] request_word_index;
  logic [PACKET_WORD_W-1:0] request_last_word;

  for (genvar c = 0; c < N; c++) begin : g_request_data
    assign request_data[c*REQUEST_W +: REQUEST_W] = {request_next[c], PACKET_WORD_W'(last[c][LENGTH_W-1:3]), next_request_line[c]};
  end

  select_mux #(
    .ENTRIES (N),
    .WIDTH   (REQUEST_W)
  ) u_request (
    .select (request_select),
    .data   (request_data),
    .result ({request_word_index, request_last_word, request_line})
  );

  assign request_half = request_word_index[WORD_INDEX_W-1];
  assign request_word = request_word_index[1:0];
  assign request_advance = request_word_index + PACKET_WORD_W'(HALF_WORDS);
  assign request_last = request_last_word < request_advance;

  // A request that ends a line waits until the next line arrives with its words.
  assign request_line_end = request_advance[1:0] == 2'd0;

  // read the finishing context
  logic [N*(FLOW_W+STATE_W)-1:0] finish_data;

  for (genvar c = 0; c < N; c++) begin : g_finish_data
    assign finish_data[c*(FLOW_W+STATE_W) +: FLOW_W+STATE_W] = {flow[c], state[c]};
  end

  select_mux #(
    .ENTRIES (N),
    .WIDTH   (FLOW_W + STATE_W)
  ) u_finish (
    .select (finish_select),
    .data   (finish_data),
    .result ({finish_flow, finish_state})
  );

endmodule
