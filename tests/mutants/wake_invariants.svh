// Invariants of the deferred queue and the flow records

// Included into the miter, where the names below are state of the original,
// gate_wake is the mutant's deferred_wake, u_macro_0 to u_macro_3 are the
// flow table macros that both sides share, and started is low in the first
// cycle only. Every invariant is an assertion of the same run.

  localparam int FLOW_W = firefinch_pkg::FLOW_W;
  localparam int DESCRIPTOR_W = FLOW_W + firefinch_pkg::GROUP_W + 1 + firefinch_pkg::LINE_W
                                + firefinch_pkg::LENGTH_W + firefinch_pkg::SEQ_W;
  localparam int FLOW_LSB = DESCRIPTOR_W - FLOW_W;
  localparam int DEFERRED = 8;
  localparam int RECORDS = 4;
  localparam int BUSY_BIT = 4;
  localparam logic [1:0] SOURCE_DONE = 2'd0;
  localparam logic [1:0] SOURCE_DEFERRED = 2'd1;

  // deferred entries
  logic [DESCRIPTOR_W-1:0] entry [DEFERRED];
  logic [FLOW_W-1:0] entry_flow [DEFERRED];
  logic [DEFERRED-1:0] entry_woken;

  assign entry[0] = entry_0;
  assign entry[1] = entry_1;
  assign entry[2] = entry_2;
  assign entry[3] = entry_3;
  assign entry[4] = entry_4;
  assign entry[5] = entry_5;
  assign entry[6] = entry_6;
  assign entry[7] = entry_7;

  always_comb begin
    for (int k = 0; k < DEFERRED; k++) begin
      entry_flow[k] = entry[k][FLOW_LSB +: FLOW_W];
      entry_woken[k] = deferred_valid[k] && deferred_wake[k];
    end
  end

  // flow record words in the macros
  function automatic logic [63:0] record_word(input logic [FLOW_W-1:0] flow);
    case (flow[1:0])
      2'd0: record_word = u_macro_0.mem[flow[11:4]];
      2'd1: record_word = u_macro_1.mem[flow[11:4]];
      2'd2: record_word = u_macro_2.mem[flow[11:4]];
      default: record_word = u_macro_3.mem[flow[11:4]];
    endcase
  endfunction

  function automatic logic record_busy(input logic [63:0] word, input logic [1:0] record);
    record_busy = word[16*record + BUSY_BIT];
  endfunction

  logic [DEFERRED-1:0] entry_busy;
  logic [63:0] update_word;
  logic [63:0] update_read;
  logic update_busy;

  always_comb begin
    for (int k = 0; k < DEFERRED; k++) begin
      entry_busy[k] = record_busy(record_word(entry_flow[k]), entry_flow[k][3:2]);
    end
    update_word = record_word(update_flow);
    update_busy = record_busy(update_word, update_flow[3:2]);
    case (update_flow[1:0])
      2'd0: update_read = macro_read_0;
      2'd1: update_read = macro_read_1;
      2'd2: update_read = macro_read_2;
      default: update_read = macro_read_3;
    endcase
  end

  always_comb if (started) begin
    // queue shape
    assert (deferred_count <= 4'(DEFERRED));
    for (int k = 0; k < DEFERRED; k++) begin
      assert (deferred_valid[k] == (4'(k) < deferred_count));
    end
    assert ((deferred_wake & ~deferred_valid) == '0);

    // one update at a time: issue, read, result
    if (!waiting) begin
      assert (!update_valid && !read_pending && !result_valid && !write_pending);
    end else begin
      assert (32'(update_valid) + 32'(read_pending) + 32'(result_valid) == 1);
      assert (!sweep_active);
      assert (source != 2'd3);
      assert (update_complete == (source == SOURCE_DONE));
    end
    if (write_pending) begin
      assert (result_valid);
    end

    // a deferred update belongs to its entry
    if (waiting && source == SOURCE_DEFERRED) begin
      assert (deferred_valid[source_index]);
      assert (entry_flow[source_index] == update_flow);
    end

    // read data, result and write word against the macro contents
    if (waiting && read_pending) begin
      assert (update_read == update_word);
    end
    if (waiting && result_valid) begin
      assert (result_busy == update_busy);
      assert (write_pending == (update_complete || !result_busy));
      if (write_pending) begin
        for (int r = 0; r < RECORDS; r++) begin
          if (2'(r) == update_flow[3:2]) begin
            assert (write_word[16*r + BUSY_BIT] == !update_complete);
          end else begin
            assert (write_word[16*r + BUSY_BIT] == update_word[16*r + BUSY_BIT]);
          end
        end
      end
    end

    // A woken entry's flow is idle in its record, or its done update is in
    // flight. No other update of a woken flow is in flight.
    for (int k = 0; k < DEFERRED; k++) begin
      if (entry_woken[k]) begin
        assert (!entry_busy[k] || (waiting && source == SOURCE_DONE && update_flow == entry_flow[k]));
      end
      if (entry_woken[k] && waiting && source != SOURCE_DONE) begin
        assert (entry_flow[k] != update_flow);
      end
    end
    if (waiting && source == SOURCE_DEFERRED) begin
      assert (!update_busy);
      if (result_valid) begin
        assert (!result_busy);
      end
    end

    // the mutant keeps entry 0 woken only while entry 0 itself is updated
    assert (gate_wake[7:1] == deferred_wake[7:1]);
    if (gate_wake[0] != deferred_wake[0]) begin
      assert (waiting && source == SOURCE_DEFERRED && source_index == 3'd0);
      assert (gate_wake[0] && !deferred_wake[0]);
    end
  end
