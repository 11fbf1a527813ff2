// Lookup partition

module lookup_partition
  import firefinch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  input  logic                        disp_valid,
  input  logic                        disp_lane,
  input  logic [FLOW_W-1:0]           disp_flow,
  input  logic [GROUP_W-1:0]          disp_group,
  input  logic [STATE_W-1:0]          disp_state,
  input  logic [LINE_W-1:0]           disp_line,
  input  logic [LENGTH_W-1:0]         disp_length,
  input  logic [SEQ_W-1:0]            disp_seq,

  output logic                        credit_valid,
  output logic                        credit_lane,

  output logic                        fill_req_valid,
  output logic                        fill_req_lane,
  output logic [CONTEXT_W-1:0]        fill_req_context,
  output logic                        fill_req_half,
  output logic [LINE_W-1:0]           fill_req_line,
  output logic [1:0]                  fill_req_word,
  output logic                        fill_req_last,
  input  logic                        fill_req_credit,

  input  logic                        fill_valid,
  input  logic                        fill_lane,
  input  logic [CONTEXT_W-1:0]        fill_context,
  input  logic [WORD_INDEX_W-1:0]     fill_word,
  input  logic [63:0]                 fill_data,
  input  logic [LINE_W-1:0]           fill_next_line,

  output logic                        done_valid,
  output logic                        done_lane,
  output logic [FLOW_W-1:0]           done_flow,
  output logic [STATE_W-1:0]          done_state,
  input  logic                        done_credit,

  output logic                        match_valid,
  output logic [MATCH_W-1:0]          match_data,
  input  logic                        match_credit,

  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [CFG_ADDR_W-1:0]       cfg_addr,
  input  logic [ENTRY_W-1:0]          cfg_wdata,
  output logic                        cfg_ack,
  output logic [ENTRY_W-1:0]          cfg_rdata,

  output logic [1:0]                  stat_bytes,
  output logic                        stat_idle
);

  localparam int N = CONTEXTS_PER_LANE;
  localparam int RESULT_W = STATE_W + 1;
  localparam int FILL_CREDIT_W = $clog2(FILL_REQ_CREDITS + 1);
  localparam int DONE_CREDIT_W = $clog2(DONE_CREDITS + 1);

  function automatic logic [CONTEXT_W-1:0] encode(input logic [N-1:0] select);
    encode = '0;
    for (int c = 0; c < N; c++) begin
      if (select[c])
        encode = encode | CONTEXT_W'(c);
    end
  endfunction

  // tie off scan, chains are stitched after placement
  assign scan_out = '0;

  // register the reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // register the inputs
  logic                    disp_valid_q;
  logic                    disp_lane_q;
  logic [FLOW_W-1:0]       disp_flow_q;
  logic [GROUP_W-1:0]      disp_group_q;
  logic [STATE_W-1:0]      disp_state_q;
  logic [LINE_W-1:0]       disp_line_q;
  logic [LENGTH_W-1:0]     disp_length_q;
  logic [SEQ_W-1:0]        disp_seq_q;
  logic                    fill_valid_q;
  logic                    fill_lane_q;
  logic [CONTEXT_W-1:0]    fill_context_q;
  logic [WORD_INDEX_W-1:0] fill_word_q;
  logic [63:0]             fill_data_q;
  logic [LINE_W-1:0]       fill_next_line_q;
  logic                    fill_req_credit_q;
  logic                    done_credit_q;
  logic                    match_credit_q;
  logic                    cfg_valid_q;
  logic                    cfg_write_q;
  logic [CFG_ADDR_W-1:0]   cfg_addr_q;
  logic [ENTRY_W-1:0]      cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disp_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      fill_req_credit_q <= 1'b0;
      done_credit_q <= 1'b0;
      match_credit_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      fill_valid_q <= fill_valid;
      fill_req_credit_q <= fill_req_credit;
      done_credit_q <= done_credit;
      match_credit_q <= match_credit;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    disp_lane_q <= disp_lane;
    disp_flow_q <= disp_flow;
    disp_group_q <= disp_group;
    disp_state_q <= disp_state;
    disp_line_q <= disp_line;
    disp_length_q <= disp_length;
    disp_seq_q <= disp_seq;
    fill_lane_q <= fill_lane;
    fill_context_q <= fill_context;
    fill_word_q <= fill_word;
    fill_data_q <= fill_data;
    fill_next_line_q <= fill_next_line;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // sequence table accesses
  logic                            bucket_valid;
  logic                            bucket_write;
  logic                            bucket_way;
  logic                            bucket_bank;
  logic [ROW_W-1:0]                bucket_row;
  logic [BUCKET_W-1:0]             bucket_wdata;
  logic [1:0][1:0][BUCKET_W-1:0]   bank_rdata;
  logic                            root_valid;
  logic                            root_write;
  logic [7:0]                      root_addr;
  logic [ENTRY_W-1:0]              root_wdata;
  logic [1:0][ENTRY_W-1:0]         root_rdata;
  logic                            stash_write;
  logic [$clog2(STASH_ENTRIES)-1:0] stash_index;
  logic [ENTRY_W-1:0]              stash_wdata;
  logic [$clog2(STASH_ENTRIES)-1:0] stash_read_index;
  logic [ENTRY_W-1:0]              stash_rdata;
  logic [HASH0_W*KEY_W-1:0]        mask0;
  logic [HASH1_W*KEY_W-1:0]        mask1;

  table_write u_table_write (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .cfg_valid        (cfg_valid_q),
    .cfg_write        (cfg_write_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_wdata        (cfg_wdata_q),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .bucket_valid     (bucket_valid),
    .bucket_write     (bucket_write),
    .bucket_way       (bucket_way),
    .bucket_bank      (bucket_bank),
    .bucket_row       (bucket_row),
    .bucket_wdata     (bucket_wdata),
    .bank_rdata       (bank_rdata),
    .root_valid       (root_valid),
    .root_write       (root_write),
    .root_addr        (root_addr),
    .root_wdata       (root_wdata),
    .root_rdata       (root_rdata[0]),
    .stash_write      (stash_write),
    .stash_index      (stash_index),
    .stash_wdata      (stash_wdata),
    .stash_read_index (stash_read_index),
    .stash_rdata      (stash_rdata),
    .mask0            (mask0),
    .mask1            (mask1)
  );

  // lane status and picks
  logic [1:0][N-1:0]          busy;
  logic [1:0][N-1:0]          lookup_ready;
  logic [1:0][N-1:0]          prime_ready;
  logic [1:0]                 prime_any;
  logic [1:0][N-1:0]          context_bank;
  logic [1:0][N-1:0]          request;
  logic [1:0][N-1:0]          finishing;
  logic [1:0][N-1:0]          prime_select;
  logic [1:0][N-1:0]          class0_oldest;
  logic [1:0][N-1:0]          class1_oldest;
  logic [1:0]                 issue;
  logic [1:0]                 issue_prime;
  logic [1:0]                 issue_class;
  logic [1:0]                 class_hold;
  logic                       match_stop;
  logic [1:0][1:0][2*ROW_W-1:0] class_rows;
  logic [1:0][CONTEXT_W-1:0]  pick_context;
  logic [1:0][STATE_W-1:0]    pick_state;
  logic [1:0][7:0]            pick_byte;
  logic [1:0][WORD_INDEX_W-1:0] pick_word;
  logic [1:0][2:0]            pick_byte_select;
  logic [1:0]                 pick_half_valid;
  logic [1:0]                 pick_last;

  // hold the classes a table access uses
  assign class_hold[0] = (bucket_valid && !bucket_bank) || root_valid || stash_write || match_stop;
  assign class_hold[1] = (bucket_valid && bucket_bank) || root_valid || stash_write || match_stop;

  // write-back of the hash stage
  logic [1:0]                 mh_valid;
  logic [1:0]                 mh_prime;
  logic [1:0][CONTEXT_W-1:0]  mh_context;
  logic [1:0][STATE_W-1:0]    mh_state;
  logic [1:0]                 mh_accept;
  logic [1:0][7:0]            mh_byte;
  logic [1:0]                 mh_byte_valid;
  logic [1:0]                 mh_last;

  issue_picker u_picker (
    .clk           (clk),
    .rst_n         (reset_n),
    .lookup_ready  (lookup_ready),
    .bank          (context_bank),
    .prime_ready   (prime_ready),
    .prime_any     (prime_any),
    .class_hold    (class_hold),
    .ready_valid   (mh_valid),
    .ready_context (mh_context),
    .issue         (issue),
    .issue_prime   (issue_prime),
    .issue_class   (issue_class),
    .class0_oldest (class0_oldest),
    .class1_oldest (class1_oldest),
    .prime_select  (prime_select)
  );

  // drive the bank macros
  logic [1:0][1:0] lane_class;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_class
    assign lane_class[lane][0] = issue[lane] && !issue_prime[lane] && !issue_class[lane];
    assign lane_class[lane][1] = issue[lane] && !issue_prime[lane] && issue_class[lane];
  end

  for (genvar way = 0; way < 2; way++) begin : g_way
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank

      logic             table_here;
      logic [ROW_W-1:0] row;

      assign table_here = bucket_valid && bucket_way == way && bucket_bank == bank;
      assign row = table_here ? bucket_row :
                   lane_class[0][bank] ? class_rows[0][bank][way*ROW_W +: ROW_W] :
                                         class_rows[1][bank][way*ROW_W +: ROW_W];

      sram_256x128 u_bank (
        .clk    (clk),
        .enable (table_here || lane_class[0][bank] || lane_class[1][bank]),
        .write  (table_here && bucket_write),
        .addr   (row),
        .wdata  (bucket_wdata),
        .rdata  (bank_rdata[way][bank])
      );

    end
  end

  // compare the shared stash
  logic [1:0]                 pr_valid;
  logic [1:0]                 pr_prime;
  logic [1:0][CONTEXT_W-1:0]  pr_context;
  logic [1:0]                 pr_bank;
  logic [1:0][KEY_W-1:0]      pr_key;
  logic [1:0][2:0]            pr_byte_select;
  logic [1:0]                 pr_half_valid;
  logic [1:0]                 pr_last;
  logic [1:0]                 pr_lookup;
  logic [1:0]                 stash_hit;
  logic [1:0][RESULT_W-1:0]   stash_result;

  assign pr_lookup = pr_valid & ~pr_prime;

  stash u_stash (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_valid  (stash_write),
    .write_index  (stash_index),
    .write_data   (stash_wdata),
    .read_index   (stash_read_index),
    .read_data    (stash_rdata),
    .lookup_valid (pr_lookup),
    .lookup_key   (pr_key),
    .hit          (stash_hit),
    .result       (stash_result)
  );

  // compare the tags of each way
  logic [1:0][1:0][SLOTS-1:0]          way_hit;
  logic [1:0][1:0][SLOTS*RESULT_W-1:0] way_result;

  for (genvar way = 0; way < 2; way++) begin : g_compare
    bucket_compare u_compare (
      .clk          (clk),
      .bank0_data   (bank_rdata[way][0]),
      .bank1_data   (bank_rdata[way][1]),
      .lookup_valid (pr_lookup),
      .lookup_bank  (pr_bank),
      .lookup_key   (pr_key),
      .hit          (way_hit[way]),
      .result       (way_result[way])
    );
  end

  // build the two lanes
  logic [1:0][FLOW_W-1:0]    write_flow;
  logic [1:0][GROUP_W-1:0]   write_group;
  logic [1:0][SEQ_W-1:0]     write_seq;
  logic [1:0][LENGTH_W-1:0]  write_offset;
  logic [1:0]                match_push;
  logic [1:0][MATCH_W-1:0]   match_record;
  logic [1:0][N-1:0]         request_select;
  logic [1:0]                request_half;
  logic [1:0][LINE_W-1:0]    request_line;
  logic [1:0][1:0]           request_word;
  logic [1:0]                request_last;
  logic [1:0][N-1:0]         finish_select;
  logic [1:0][FLOW_W-1:0]    finish_flow;
  logic [1:0][STATE_W-1:0]   finish_state;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic                    lane_lookup;
    logic                    lane_dispatch;
    logic                    lane_fill;
    logic                    root_read_here;
    logic [63:0]             window_data;
    logic                    rm_valid;
    logic                    rm_prime;
    logic [CONTEXT_W-1:0]    rm_context;
    logic [STATE_W-1:0]      rm_state;
    logic [2:0]              rm_byte_select;
    logic                    rm_half_valid;
    logic                    rm_last;
    logic [RESULT_W-1:0]     rm_root;
    logic [63:0]             rm_word;
    logic [HASH0_W-1:0]      hash0;
    logic [HASH1_W-1:0]      hash1;

    assign lane_lookup = issue[lane] && !issue_prime[lane];
    assign lane_dispatch = disp_valid_q && disp_lane_q == lane;
    assign lane_fill = fill_valid_q && fill_lane_q == lane;
    assign root_read_here = root_valid && (root_write || lane == 0);

    context_file u_contexts (
      .clk              (clk),
      .rst_n            (reset_n),
      .test_mode        (test_mode),
      .dispatch_valid   (lane_dispatch),
      .dispatch_flow    (disp_flow_q),
      .dispatch_group   (disp_group_q),
      .dispatch_state   (disp_state_q),
      .dispatch_line    (disp_line_q),
      .dispatch_length  (disp_length_q),
      .dispatch_seq     (disp_seq_q),
      .busy             (busy[lane]),
      .lookup_ready     (lookup_ready[lane]),
      .prime_ready      (prime_ready[lane]),
      .prime_any        (prime_any[lane]),
      .bank             (context_bank[lane]),
      .class0_select    (class0_oldest[lane]),
      .class1_select    (class1_oldest[lane]),
      .class0_rows      (class_rows[lane][0]),
      .class1_rows      (class_rows[lane][1]),
      .prime_select     (prime_select[lane]),
      .pick_valid       (issue[lane]),
      .pick_prime       (issue_prime[lane]),
      .pick_class       (issue_class[lane]),
      .pick_context     (pick_context[lane]),
      .pick_state       (pick_state[lane]),
      .pick_byte        (pick_byte[lane]),
      .pick_word        (pick_word[lane]),
      .pick_byte_select (pick_byte_select[lane]),
      .pick_half_valid  (pick_half_valid[lane]),
      .pick_last        (pick_last[lane]),
      .write_valid      (mh_valid[lane]),
      .write_prime      (mh_prime[lane]),
      .write_context    (mh_context[lane]),
      .write_state      (mh_state[lane]),
      .write_byte       (mh_byte[lane]),
      .write_byte_valid (mh_byte_valid[lane]),
      .write_last       (mh_last[lane]),
      .write_hash0      (hash0),
      .write_hash1      (hash1),
      .write_flow       (write_flow[lane]),
      .write_group      (write_group[lane]),
      .write_seq        (write_seq[lane]),
      .write_offset     (write_offset[lane]),
      .fill_valid       (lane_fill),
      .fill_context     (fill_context_q),
      .fill_word        (fill_word_q),
      .fill_next_line   (fill_next_line_q),
      .request          (request[lane]),
      .request_select   (request_select[lane]),
      .request_half     (request_half[lane]),
      .request_line     (request_line[lane]),
      .request_word     (request_word[lane]),
      .request_last     (request_last[lane]),
      .finishing        (finishing[lane]),
      .finish_select    (finish_select[lane]),
      .finish_flow      (finish_flow[lane]),
      .finish_state     (finish_state[lane])
    );

    // write both root tables, read lane 0's
    sram_256x32 u_root (
      .clk    (clk),
      .enable (lane_lookup || root_read_here),
      .write  (root_valid && root_write),
      .addr   (root_valid ? root_addr : pick_byte[lane]),
      .wdata  (root_wdata),
      .rdata  (root_rdata[lane])
    );

    window u_window (
      .clk           (clk),
      .read_valid    (issue[lane]),
      .read_context  (pick_context[lane]),
      .read_word     (pick_word[lane]),
      .read_data     (window_data),
      .write_valid   (lane_fill),
      .write_context (fill_context_q),
      .write_word    (fill_word_q),
      .write_data    (fill_data_q)
    );

    // register pick to read
    always_ff @(posedge clk) begin
      if (!reset_n)
        pr_valid[lane] <= 1'b0;
      else
        pr_valid[lane] <= issue[lane];
    end

    always_ff @(posedge clk) begin
      pr_prime[lane] <= issue_prime[lane];
      pr_context[lane] <= pick_context[lane];
      pr_bank[lane] <= issue_class[lane];
      pr_key[lane] <= {pick_state[lane], pick_byte[lane]};
      pr_byte_select[lane] <= pick_byte_select[lane];
      pr_half_valid[lane] <= pick_half_valid[lane];
      pr_last[lane] <= pick_last[lane];
    end

    // register read to merge
    always_ff @(posedge clk) begin
      if (!reset_n)
        rm_valid <= 1'b0;
      else
        rm_valid <= pr_valid[lane];
    end

    always_ff @(posedge clk) begin
      rm_prime <= pr_prime[lane];
      rm_context <= pr_context[lane];
      rm_state <= pr_key[lane][KEY_W-1:8];
      rm_byte_select <= pr_byte_select[lane];
      rm_half_valid <= pr_half_valid[lane];
      rm_last <= pr_last[lane];
      rm_root <= root_rdata[lane][ENTRY_NEXT_LSB+STATE_W-1:ENTRY_ACCEPT_BIT];
      rm_word <= window_data;
    end

    merge_stage u_merge (
      .clk            (clk),
      .rst_n          (reset_n),
      .in_valid       (rm_valid),
      .in_prime       (rm_prime),
      .in_context     (rm_context),
      .in_state       (rm_state),
      .in_byte_select (rm_byte_select),
      .in_half_valid  (rm_half_valid),
      .in_last        (rm_last),
      .way0_hit       (way_hit[0][lane]),
      .way0_result    (way_result[0][lane]),
      .way1_hit       (way_hit[1][lane]),
      .way1_result    (way_result[1][lane]),
      .stash_hit      (stash_hit[lane]),
      .stash_result   (stash_result[lane]),
      .root_result    (rm_root),
      .window_word    (rm_word),
      .out_valid      (mh_valid[lane]),
      .out_prime      (mh_prime[lane]),
      .out_context    (mh_context[lane]),
      .out_state      (mh_state[lane]),
      .out_accept     (mh_accept[lane]),
      .out_byte       (mh_byte[lane]),
      .out_byte_valid (mh_byte_valid[lane]),
      .out_last       (mh_last[lane])
    );

    // hash the next key
    h3_hash u_hash (
      .key   ({mh_state[lane], mh_byte[lane]}),
      .mask0 (mask0),
      .mask1 (mask1),
      .hash0 (hash0),
      .hash1 (hash1)
    );

    // build the match record
    assign match_push[lane] = mh_valid[lane] && mh_accept[lane];
    assign match_record[lane] = {write_flow[lane], write_group[lane], mh_state[lane], write_offset[lane],
                                 2'b00, lane == 1, 7'b0000000, write_seq[lane]};

  end

  match_queue u_match_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .push         (match_push),
    .push_record  (match_record),
    .match_valid  (match_valid),
    .match_data   (match_data),
    .match_credit (match_credit_q),
    .stop         (match_stop)
  );

  // grant refill requests a cycle ahead of the send
  logic [FILL_CREDIT_W-1:0] fill_credits;
  logic [1:0][N-1:0]        request_grant;
  logic [1:0][N-1:0]        request_taken;
  logic [1:0][N-1:0]        request_open;
  logic [1:0]               request_any;
  logic                     request_turn;
  logic                     request_lane;
  logic                     request_pick;

  for (genvar lane = 0; lane < 2; lane++) begin : g_request_arbiter

    logic advance;

    assign request_open[lane] = request[lane] & ~request_taken[lane];
    assign request_any[lane] = |request_open[lane];
    assign advance = request_pick && request_lane == lane;

    round_robin_arbiter #(
      .WIDTH (N)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (reset_n),
      .request (request_open[lane]),
      .advance (advance),
      .grant   (request_grant[lane])
    );

  end

  // alternate lanes that both request
  assign request_lane = request_any[request_turn] ? request_turn : !request_turn;
  assign request_pick = |request_any && fill_credits != '0;
  assign request_select = request_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_turn <= 1'b0;
      request_taken <= '0;
      fill_credits <= FILL_CREDIT_W'(FILL_REQ_CREDITS);
      fill_req_valid <= 1'b0;
    end else begin
      request_turn <= request_pick ? !request_lane : request_turn;
      request_taken[0] <= (request_pick && !request_lane) ? request_grant[0] : '0;
      request_taken[1] <= (request_pick && request_lane) ? request_grant[1] : '0;
      fill_credits <= fill_credits + FILL_CREDIT_W'(fill_req_credit_q) - FILL_CREDIT_W'(request_pick);
      fill_req_valid <= |request_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (|request_taken) begin
      fill_req_lane <= |request_taken[1];
      fill_req_context <= encode(request_taken[0]) | encode(request_taken[1]);
      fill_req_half <= |request_half;
      fill_req_line <= request_line[0] | request_line[1];
      fill_req_word <= request_word[0] | request_word[1];
      fill_req_last <= (|request_taken[1]) ? request_last[1] : request_last[0];
    end
  end

  // grant finishing contexts a cycle ahead
  logic [DONE_CREDIT_W-1:0] done_credits;
  logic [1:0][N-1:0]        finish_grant;
  logic [1:0][N-1:0]        finish_taken;
  logic [1:0][N-1:0]        finish_open;
  logic [1:0]               finish_any;
  logic                     finish_turn;
  logic                     finish_lane;
  logic                     finish_pick;

  for (genvar lane = 0; lane < 2; lane++) begin : g_finish_arbiter

    logic advance;

    assign finish_open[lane] = finishing[lane] & ~finish_taken[lane];
    assign finish_any[lane] = |finish_open[lane];
    assign advance = finish_pick && finish_lane == lane;

    round_robin_arbiter #(
      .WIDTH (N)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (reset_n),
      .request (finish_open[lane]),
      .advance (advance),
      .grant   (finish_grant[lane])
    );

  end

  assign finish_lane = finish_any[finish_turn] ? finish_turn : !finish_turn;
  assign finish_pick = |finish_any && done_credits != '0;
  assign finish_select = finish_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finish_turn <= 1'b0;
      finish_taken <= '0;
      done_credits <= DONE_CREDIT_W'(DONE_CREDITS);
      done_valid <= 1'b0;
      credit_valid <= 1'b0;
    end else begin
      finish_turn <= finish_pick ? !finish_lane : finish_turn;
      finish_taken[0] <= (finish_pick && !finish_lane) ? finish_grant[0] : '0;
      finish_taken[1] <= (finish_pick && finish_lane) ? finish_grant[1] : '0;
      done_credits <= done_credits + DONE_CREDIT_W'(done_credit_q) - DONE_CREDIT_W'(finish_pick);
      done_valid <= |finish_taken;
      credit_valid <= |finish_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (|finish_taken) begin
      done_lane <= |finish_taken[1];
      done_flow <= finish_flow[0] | finish_flow[1];
      done_state <= finish_state[0] | finish_state[1];
      credit_lane <= |finish_taken[1];
    end
  end

  // count bytes, report idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_bytes <= 2'd0;
      stat_idle <= 1'b1;
    end else begin
      stat_bytes <= 2'(mh_valid[0] && !mh_prime[0]) + 2'(mh_valid[1] && !mh_prime[1]);
      stat_idle <= !(|busy);
    end
  end

endmodule
