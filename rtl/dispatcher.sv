// Packet dispatcher

module dispatcher import firefinch_pkg::*; #(
  localparam int PARTITIONS = 4,
  localparam int DESCRIPTOR_W = FLOW_W + GROUP_W + 1 + LINE_W + LENGTH_W + SEQ_W
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  input  logic                            enable,
  input  logic [GROUPS*STATE_W-1:0]       start_states,
  input  logic                            sweep_active,
  output logic                            idle,

  input  logic                            descriptor_valid,
  input  logic [DESCRIPTOR_W-1:0]         descriptor_data,
  output logic                            descriptor_take,

  output logic                            update_valid,
  output logic                            update_complete,
  output logic [FLOW_W-1:0]               update_flow,
  output logic [STATE_W-1:0]              update_state,
  input  logic                            result_valid,
  input  logic [STATE_W-1:0]              result_state,
  input  logic                            result_busy,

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

  localparam int LANES = 2 * PARTITIONS;
  localparam int DEFERRED = 8;
  localparam int CREDIT_W = $clog2(CONTEXTS_PER_LANE + 1);
  localparam int DONE_COUNT_W = $clog2(DONE_CREDITS + 1);
  localparam int DONE_W = FLOW_W + STATE_W;

  localparam int FLOW_LSB = DESCRIPTOR_W - FLOW_W;

  // partition inputs
  logic [PARTITIONS-1:0] credit_in;
  logic [PARTITIONS-1:0] credit_in_lane;
  logic [PARTITIONS-1:0] done_in;
  logic [DONE_W-1:0] done_in_data [PARTITIONS];
  logic [PARTITIONS-1:0] idle_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
      done_in <= '0;
      idle_in <= '0;
    end else begin
      credit_in <= credit_valid;
      done_in <= done_valid;
      idle_in <= stat_idle;
    end
  end

  always_ff @(posedge clk) begin
    credit_in_lane <= credit_lane;
    for (int p = 0; p < PARTITIONS; p++) begin
      done_in_data[p] <= {done_flow[p*FLOW_W +: FLOW_W], done_state[p*STATE_W +: STATE_W]};
    end
  end

  assign packets_done = done_in;

  // done queues
  logic [DONE_W-1:0] done_head [PARTITIONS];
  logic [DONE_COUNT_W-1:0] done_count [PARTITIONS];
  logic [PARTITIONS-1:0] done_ready;
  logic [PARTITIONS-1:0] done_pop;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_done
    small_fifo #(
      .WIDTH (DONE_W),
      .DEPTH (DONE_CREDITS)
    ) u_done (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (done_in[p]),
      .push_data (done_in_data[p]),
      .pop       (done_pop[p]),
      .head_data (done_head[p]),
      .count     (done_count[p])
    );

    assign done_ready[p] = done_count[p] != '0;
  end

  // lane credits
  logic [CREDIT_W-1:0] lane_credit [LANES];
  logic [2:0] best_lane;
  logic best_ready;
  logic [2:0] choice_lane;
  logic [CREDIT_W-1:0] choice_credit;
  logic send;
  logic all_credits;

  // Compare in a tree of three levels, on the credits and then on a rank that
  // starts after the last lane sent to. Ties would otherwise always go to the same
  // lanes, which then get more packets while the buffer holds few.
  logic [2:0] tie_start;
  logic [CREDIT_W+2:0] lane_key [LANES];
  logic [2:0] pair_lane [4];
  logic [CREDIT_W+2:0] pair_key [4];
  logic [2:0] quad_lane [2];
  logic [CREDIT_W+2:0] quad_key [2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_key[l] = {lane_credit[l], ~(3'(l) - tie_start - 3'd1)};
    end
    for (int i = 0; i < 4; i++) begin
      if (lane_key[2*i + 1] > lane_key[2*i]) begin
        pair_lane[i] = 3'(2*i + 1);
        pair_key[i] = lane_key[2*i + 1];
      end else begin
        pair_lane[i] = 3'(2*i);
        pair_key[i] = lane_key[2*i];
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (pair_key[2*i + 1] > pair_key[2*i]) begin
        quad_lane[i] = pair_lane[2*i + 1];
        quad_key[i] = pair_key[2*i + 1];
      end else begin
        quad_lane[i] = pair_lane[2*i];
        quad_key[i] = pair_key[2*i];
      end
    end
    if (quad_key[1] > quad_key[0]) begin
      choice_lane = quad_lane[1];
      choice_credit = quad_key[1][CREDIT_W+2:3];
    end else begin
      choice_lane = quad_lane[0];
      choice_credit = quad_key[0][CREDIT_W+2:3];
    end
  end

  always_comb begin
    all_credits = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (lane_credit[l] != CREDIT_W'(CONTEXTS_PER_LANE)) begin
        all_credits = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_credit[l] <= CREDIT_W'(CONTEXTS_PER_LANE);
      end
      best_lane <= 3'd0;
      best_ready <= 1'b0;
      tie_start <= 3'd7;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_credit[l] <= lane_credit[l]
                          + CREDIT_W'(credit_in[l / 2] && (credit_in_lane[l / 2] == 1'(l % 2)))
                          - CREDIT_W'(send && (best_lane == 3'(l)));
      end
      best_lane <= choice_lane;
      best_ready <= (choice_credit != '0) && !send;
      if (send) begin
        tie_start <= best_lane;
      end
    end
  end

  // deferred queue, oldest entry first
  logic [DESCRIPTOR_W-1:0] deferred [DEFERRED];
  logic [DEFERRED-1:0] deferred_valid;
  logic [DEFERRED-1:0] deferred_wake;
  logic [$clog2(DEFERRED+1)-1:0] deferred_count;
  logic deferred_full;
  logic [DEFERRED-1:0] head_match;
  logic head_deferred;
  logic [DEFERRED-1:0] done_match;
  logic [DEFERRED-1:0] wake_match;
  logic woken_found;
  logic [2:0] woken_index;
  logic insert;
  logic [DESCRIPTOR_W-1:0] insert_data;
  logic remove;
  logic [2:0] remove_index;
  logic [DEFERRED-1:0] shift_mask;

  assign deferred_full = deferred_count == 4'(DEFERRED);

  always_comb begin
    woken_found = 1'b0;
    woken_index = 3'd0;
    for (int k = DEFERRED - 1; k >= 0; k--) begin
      if (deferred_valid[k] && deferred_wake[k]) begin
        woken_found = 1'b1;
        woken_index = 3'(k);
      end
    end
  end

  for (genvar k = 0; k < DEFERRED; k++) begin : g_deferred
    logic load;
    logic entry_clk;
    logic [DESCRIPTOR_W-1:0] value;

    assign head_match[k] = deferred_valid[k] && (deferred[k][FLOW_LSB +: FLOW_W] == descriptor_data[FLOW_LSB +: FLOW_W]);
    assign wake_match[k] = deferred_valid[k] && (deferred[k][FLOW_LSB +: FLOW_W] == deferred[woken_index][FLOW_LSB +: FLOW_W]);
    assign load = (insert && (deferred_count == 4'(k))) || (remove && shift_mask[k]);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    if (k == DEFERRED - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        value <= insert_data;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        value <= insert ? insert_data : deferred[k + 1];
      end
    end

    assign deferred[k] = value;
  end

  assign head_deferred = |head_match;

  // flow table sequencing
  localparam logic [1:0] SOURCE_DONE = 2'd0;
  localparam logic [1:0] SOURCE_DEFERRED = 2'd1;
  localparam logic [1:0] SOURCE_HEAD = 2'd2;

  logic waiting;
  logic [1:0] source;
  logic [2:0] source_index;
  logic [1:0] done_rotate;
  logic [1:0] done_choice;
  logic head_blocked;
  logic pending;
  logic [DESCRIPTOR_W-1:0] result_descriptor;
  logic [GROUP_W-1:0] result_group;
  logic result_start;
  logic [STATE_W-1:0] start_state;
  logic issue_done;
  logic issue_deferred;
  logic issue_head;
  logic direct_defer;
  logic can_dispatch;

  always_comb begin
    done_choice = 2'd0;
    for (int k = PARTITIONS - 1; k >= 0; k--) begin
      if (done_ready[2'(done_rotate + 2'(k))]) begin
        done_choice = 2'(done_rotate + 2'(k));
      end
    end
  end

  for (genvar k = 0; k < DEFERRED; k++) begin : g_done_match
    assign done_match[k] = deferred_valid[k] && (deferred[k][FLOW_LSB +: FLOW_W] == done_head[done_choice][DONE_W-1 -: FLOW_W]);
  end

  assign can_dispatch = !waiting && !sweep_active && enable && !pending;
  assign issue_done = !waiting && !sweep_active && (|done_ready);
  assign issue_deferred = can_dispatch && !issue_done && woken_found;
  assign direct_defer = can_dispatch && !issue_done && !woken_found && descriptor_valid && !head_blocked
                        && head_deferred && !deferred_full;
  assign issue_head = can_dispatch && !issue_done && !woken_found && descriptor_valid && !head_blocked
                      && !head_deferred;

  always_comb begin
    done_pop = '0;
    done_pop[done_choice] = issue_done;
  end

  assign result_descriptor = (source == SOURCE_DEFERRED) ? deferred[source_index] : descriptor_data;
  assign result_group = result_descriptor[DESCRIPTOR_W-FLOW_W-1 -: GROUP_W];
  assign result_start = result_descriptor[DESCRIPTOR_W-FLOW_W-GROUP_W-1];
  assign start_state = start_states[result_group*STATE_W +: STATE_W];

  assign insert = direct_defer || (waiting && result_valid && (source == SOURCE_HEAD) && result_busy && !deferred_full);
  assign insert_data = descriptor_data;
  assign remove = waiting && result_valid && (source == SOURCE_DEFERRED) && !result_busy;
  assign remove_index = source_index;
  assign shift_mask = {DEFERRED{1'b1}} << remove_index;
  assign descriptor_take = direct_defer || (waiting && result_valid && (source == SOURCE_HEAD) && (!result_busy || !deferred_full));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      source <= SOURCE_DONE;
      source_index <= 3'd0;
      done_rotate <= 2'd0;
      head_blocked <= 1'b0;
      update_valid <= 1'b0;
      update_complete <= 1'b0;
      update_flow <= '0;
      update_state <= '0;
      done_credit <= '0;
      deferred_valid <= '0;
      deferred_wake <= '0;
      deferred_count <= '0;
      pending <= 1'b0;
    end else begin
      update_valid <= issue_done || issue_deferred || issue_head;
      done_credit <= done_pop;

      // start an update
      if (issue_done) begin
        waiting <= 1'b1;
        source <= SOURCE_DONE;
        done_rotate <= done_choice + 2'd1;
        update_complete <= 1'b1;
        {update_flow, update_state} <= done_head[done_choice];
        deferred_wake <= deferred_wake | done_match;
        head_blocked <= 1'b0;
      end else if (issue_deferred) begin
        waiting <= 1'b1;
        source <= SOURCE_DEFERRED;
        source_index <= woken_index;
        update_complete <= 1'b0;
        update_flow <= deferred[woken_index][FLOW_LSB +: FLOW_W];
        deferred_wake <= deferred_wake & ~wake_match;
      end else if (issue_head) begin
        waiting <= 1'b1;
        source <= SOURCE_HEAD;
        update_complete <= 1'b0;
        update_flow <= descriptor_data[FLOW_LSB +: FLOW_W];
      end else if (can_dispatch && !(|done_ready) && !woken_found && descriptor_valid && !head_blocked && head_deferred) begin
        head_blocked <= deferred_full;
      end

      // finish an update
      if (waiting && result_valid) begin
        waiting <= 1'b0;
        if ((source != SOURCE_DONE) && !result_busy) begin
          pending <= 1'b1;
        end
        if ((source == SOURCE_HEAD) && result_busy && deferred_full) begin
          head_blocked <= 1'b1;
        end
      end
      if (send) begin
        pending <= 1'b0;
      end

      // deferred queue bookkeeping
      if (insert) begin
        deferred_valid[deferred_count[2:0]] <= 1'b1;
        deferred_wake[deferred_count[2:0]] <= 1'b0;
        deferred_count <= deferred_count + 1'b1;
      end
      if (remove) begin
        for (int k = 0; k < DEFERRED; k++) begin
          if (shift_mask[k]) begin
            deferred_valid[k] <= (k < DEFERRED - 1) ? deferred_valid[k + 1] : 1'b0;
            deferred_wake[k] <= (k < DEFERRED - 1) ? deferred_wake[k + 1] : 1'b0;
          end
        end
        deferred_count <= deferred_count - 1'b1;
        head_blocked <= 1'b0;
      end
    end
  end

  // dispatch, to the lane with the most free contexts
  assign send = pending && best_ready;

  logic packet_load;
  logic packet_clk;

  assign packet_load = waiting && result_valid && (source != SOURCE_DONE) && !result_busy;

  clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (packet_load),
    .test_mode (test_mode),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    disp_flow <= result_descriptor[FLOW_LSB +: FLOW_W];
    disp_group <= result_group;
    disp_state <= result_start ? start_state : result_state;
    disp_line <= result_descriptor[LENGTH_W+SEQ_W +: LINE_W];
    disp_length <= result_descriptor[SEQ_W +: LENGTH_W];
    disp_seq <= result_descriptor[SEQ_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (send) begin
      disp_lane <= best_lane[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        disp_valid[p] <= send && (best_lane[2:1] == 2'(p));
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (&idle_in) && all_credits && !waiting && !pending && !(|done_ready) && !(|disp_valid);
    end
  end

endmodule
