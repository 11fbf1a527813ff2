// Packet buffer

module packet_buffer import firefinch_pkg::*; #(
  localparam int PARTITIONS = 4,
  localparam int REQUEST_W = 1 + CONTEXT_W + 1 + LINE_W + 2 + 1,
  localparam int HOLD_WORDS = (HALF_WORDS > 1) ? HALF_WORDS - 1 : 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic                                 write_valid,
  input  logic [LINE_W-1:0]                    write_line,
  input  logic [255:0]                         write_data,

  input  logic                                 link_valid,
  input  logic [LINE_W-1:0]                    link_line,
  input  logic [LINE_W-1:0]                    link_next,

  output logic [1:0]                           line_count,
  output logic [LINE_W-1:0]                    line_head,
  input  logic                                 line_take,

  input  logic [PARTITIONS-1:0]                fill_req_valid,
  input  logic [PARTITIONS-1:0]                fill_req_lane,
  input  logic [PARTITIONS*CONTEXT_W-1:0]      fill_req_context,
  input  logic [PARTITIONS-1:0]                fill_req_half,
  input  logic [PARTITIONS*LINE_W-1:0]         fill_req_line,
  input  logic [PARTITIONS*2-1:0]              fill_req_word,
  input  logic [PARTITIONS-1:0]                fill_req_last,
  output logic [PARTITIONS-1:0]                fill_req_credit,

  output logic [PARTITIONS-1:0]                fill_valid,
  output logic [PARTITIONS-1:0]                fill_lane,
  output logic [PARTITIONS*CONTEXT_W-1:0]      fill_context,
  output logic [PARTITIONS*WORD_INDEX_W-1:0]   fill_word,
  output logic [PARTITIONS*64-1:0]             fill_data,
  output logic [PARTITIONS*LINE_W-1:0]         fill_next_line
);

  localparam int LINES = 1 << LINE_W;
  localparam int GROUP_LINES = 16;
  localparam int FREE_GROUPS = LINES / GROUP_LINES;
  localparam int FREE_GROUP_W = $clog2(FREE_GROUPS);
  localparam int ALLOC_DEPTH = 3;
  localparam int QUEUE_COUNT_W = $clog2(FILL_REQ_CREDITS + 1);
  localparam int HALF_COUNT_W = $clog2(HALF_WORDS + 1);
  localparam logic [1:0] LAST_WORD_OF_LINE = 2'(4 - HALF_WORDS);

  // free map and line allocation
  logic [LINES-1:0] free_map;
  logic [FREE_GROUPS-1:0] group_free;
  logic [3:0] group_first [FREE_GROUPS];
  logic [FREE_GROUPS-1:0] recent_group;
  logic [FREE_GROUPS-1:0] candidate_groups;
  logic [FREE_GROUPS-1:0] pick_select;
  logic [FREE_GROUP_W-1:0] pick_group;
  logic [3:0] pick_first;
  logic pick;
  logic [LINE_W-1:0] pick_line;
  logic [1:0] free_valid;
  logic [LINE_W-2:0] issued_row [2];

  // Keep the line finder two stages deep. The group summary lags the free map by a
  // cycle, so the group of the previous pick is left out to avoid picking it twice.
  always_ff @(posedge clk) begin
    for (int g = 0; g < FREE_GROUPS; g++) begin
      group_free[g] <= |free_map[GROUP_LINES*g +: GROUP_LINES];
      group_first[g] <= 4'd0;
      for (int i = GROUP_LINES - 1; i >= 0; i--) begin
        if (free_map[GROUP_LINES*g + i]) begin
          group_first[g] <= 4'(i);
        end
      end
    end
  end

  assign candidate_groups = group_free & ~recent_group;

  first_one #(
    .WIDTH (FREE_GROUPS)
  ) u_pick_group (
    .request (candidate_groups),
    .select  (pick_select)
  );

  // encode the one-hot pick
  always_comb begin
    pick_group = '0;
    pick_first = '0;
    for (int g = 0; g < FREE_GROUPS; g++) begin
      if (pick_select[g]) begin
        pick_group = pick_group | FREE_GROUP_W'(g);
        pick_first = pick_first | group_first[g];
      end
    end
  end

  assign pick = (|candidate_groups) && ((line_count < 2'(ALLOC_DEPTH)) || line_take);
  assign pick_line = {pick_group, pick_first};

  // Clear a picked bit from the one-hot group and that group's first index rather than
  // from the encoded line, which keeps the encoder off the free map's input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      recent_group <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (free_valid[l % 2] && (issued_row[l % 2] == (LINE_W-1)'(l / 2))) begin
          free_map[l] <= 1'b1;
        end else if (pick && pick_select[l / GROUP_LINES] && (group_first[l / GROUP_LINES] == 4'(l % GROUP_LINES))) begin
          free_map[l] <= 1'b0;
        end
      end
      recent_group <= pick ? pick_select : '0;
    end
  end

  small_fifo #(
    .WIDTH (LINE_W),
    .DEPTH (ALLOC_DEPTH)
  ) u_allocated (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (pick),
    .push_data (pick_line),
    .pop       (line_take),
    .head_data (line_head),
    .count     (line_count)
  );

  // line link table
  logic [LINE_W-1:0] link [LINES];

  for (genvar l = 0; l < LINES; l++) begin : g_link
    logic link_clk;
    logic [LINE_W-1:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (link_valid && (link_line == LINE_W'(l))),
      .test_mode (test_mode),
      .gated_clk (link_clk)
    );

    always_ff @(posedge link_clk) begin
      value <= link_next;
    end

    assign link[l] = value;
  end

  // refill request queues
  logic [PARTITIONS-1:0] request_valid;
  logic [REQUEST_W-1:0] request_in [PARTITIONS];
  logic [REQUEST_W-1:0] request_head [PARTITIONS];
  logic [QUEUE_COUNT_W-1:0] request_count [PARTITIONS];
  logic [PARTITIONS-1:0] request_pop;
  logic [HALF_COUNT_W-1:0] send_left [PARTITIONS];

  logic [PARTITIONS-1:0] head_lane;
  logic [CONTEXT_W-1:0] head_context [PARTITIONS];
  logic [PARTITIONS-1:0] head_half;
  logic [LINE_W-1:0] head_line [PARTITIONS];
  logic [1:0] head_word [PARTITIONS];
  logic [PARTITIONS-1:0] head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= fill_req_valid;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    always_ff @(posedge clk) begin
      request_in[p] <= {fill_req_lane[p], fill_req_context[p*CONTEXT_W +: CONTEXT_W], fill_req_half[p],
                        fill_req_line[p*LINE_W +: LINE_W], fill_req_word[p*2 +: 2], fill_req_last[p]};
    end

    small_fifo #(
      .WIDTH (REQUEST_W),
      .DEPTH (FILL_REQ_CREDITS)
    ) u_requests (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (request_valid[p]),
      .push_data (request_in[p]),
      .pop       (request_pop[p]),
      .head_data (request_head[p]),
      .count     (request_count[p])
    );

    assign {head_lane[p], head_context[p], head_half[p], head_line[p], head_word[p], head_last[p]} = request_head[p];
  end

  // read arbitration, ingress writes first
  logic [1:0] macro_write;
  logic [PARTITIONS-1:0] eligible [2];
  logic [1:0] rotate [2];
  logic [1:0] grant_valid;
  logic [1:0] grant [2];

  assign macro_write[0] = write_valid && !write_line[0];
  assign macro_write[1] = write_valid && write_line[0];

  for (genvar m = 0; m < 2; m++) begin : g_arbiter
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_eligible
      assign eligible[m][p] = (request_count[p] != '0) && (head_line[p][0] == 1'(m)) && (send_left[p] == '0);
    end

    always_comb begin
      grant_valid[m] = 1'b0;
      grant[m] = 2'd0;
      for (int k = PARTITIONS - 1; k >= 0; k--) begin
        if (eligible[m][2'(rotate[m] + 2'(k))]) begin
          grant_valid[m] = !macro_write[m];
          grant[m] = 2'(rotate[m] + 2'(k));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rotate[m] <= 2'd0;
      end else if (grant_valid[m]) begin
        rotate[m] <= grant[m] + 2'd1;
      end
    end
  end

  always_comb begin
    request_pop = '0;
    for (int m = 0; m < 2; m++) begin
      if (grant_valid[m]) begin
        request_pop[grant[m]] = 1'b1;
      end
    end
  end

  // buffer macros, lines interleaved by bit 0
  logic [255:0] read_data [2];
  logic [1:0] issued;
  logic [1:0] issued_partition [2];
  logic [1:0] issued_word [2];
  logic [1:0] issued_half;
  logic [1:0] issued_lane;
  logic [CONTEXT_W-1:0] issued_context [2];
  logic [1:0] issued_last;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x256 u_sram (
      .clk    (clk),
      .enable (macro_write[m] || grant_valid[m]),
      .write  (macro_write[m]),
      .addr   (macro_write[m] ? write_line[LINE_W-1:1] : head_line[grant[m]][LINE_W-1:1]),
      .wdata  (write_data),
      .rdata  (read_data[m])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued[m] <= 1'b0;
        free_valid[m] <= 1'b0;
      end else begin
        issued[m] <= grant_valid[m];
        free_valid[m] <= grant_valid[m] && (head_last[grant[m]] || (head_word[grant[m]] == LAST_WORD_OF_LINE));
      end
    end

    always_ff @(posedge clk) begin
      issued_partition[m] <= grant[m];
      issued_word[m] <= head_word[grant[m]];
      issued_half[m] <= head_half[grant[m]];
      issued_lane[m] <= head_lane[grant[m]];
      issued_context[m] <= head_context[grant[m]];
      issued_row[m] <= head_line[grant[m]][LINE_W-1:1];
      issued_last[m] <= head_last[grant[m]];
    end
  end

  // Send line 0 after a packet's last request, so an unwritten link entry never
  // reaches a partition.
  logic [LINE_W-1:0] next_line [2];

  for (genvar m = 0; m < 2; m++) begin : g_next
    assign next_line[m] = issued_last[m] ? '0 : link[{issued_row[m], 1'(m)}];
  end

  // refill words, one per cycle per partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_fill
    logic [1:0] from_macro;
    logic source;
    logic [63:0] line_words [4];
    logic [1:0] first_word;
    logic [63:0] hold [HOLD_WORDS];
    logic lane;
    logic [CONTEXT_W-1:0] context_index;
    logic [WORD_INDEX_W-1:0] word;
    logic [63:0] data;
    logic [LINE_W-1:0] next;
    logic fill_clk;

    assign from_macro[0] = issued[0] && (issued_partition[0] == 2'(p));
    assign from_macro[1] = issued[1] && (issued_partition[1] == 2'(p));
    assign source = from_macro[1];
    assign first_word = issued_word[source];

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign line_words[w] = read_data[source][64*w +: 64];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[p] <= 1'b0;
        send_left[p] <= '0;
        fill_req_credit[p] <= 1'b0;
      end else begin
        fill_req_credit[p] <= request_pop[p];
        if (request_pop[p]) begin
          send_left[p] <= HALF_COUNT_W'(HALF_WORDS - 1);
        end else if (send_left[p] != '0) begin
          send_left[p] <= send_left[p] - 1'b1;
        end
        fill_valid[p] <= (|from_macro) || (fill_valid[p] && (word % WORD_INDEX_W'(HALF_WORDS) != WORD_INDEX_W'(HALF_WORDS - 1)));
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((|from_macro) || fill_valid[p]),
      .test_mode (test_mode),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (|from_macro) begin
        lane <= issued_lane[source];
        context_index <= issued_context[source];
        word <= WORD_INDEX_W'(issued_half[source] * HALF_WORDS);
        data <= line_words[first_word];
        next <= next_line[source];
        for (int w = 0; w < HOLD_WORDS; w++) begin
          hold[w] <= line_words[2'(first_word + 2'(w + 1))];
        end
      end else begin
        word <= word + 1'b1;
        data <= hold[0];
        for (int w = 0; w < HOLD_WORDS - 1; w++) begin
          hold[w] <= hold[w + 1];
        end
      end
    end

    assign fill_lane[p] = lane;
    assign fill_context[p*CONTEXT_W +: CONTEXT_W] = context_index;
    assign fill_word[p*WORD_INDEX_W +: WORD_INDEX_W] = word;
    assign fill_data[p*64 +: 64] = data;
    assign fill_next_line[p*LINE_W +: LINE_W] = next;
  end

endmodule
