// firefinch-dfa top-level testbench

module firefinch_dfa_tb;

  import firefinch_pkg::*;

  // register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] READ_SELECT = 16'h0008;
  localparam logic [15:0] BYTES_BASE = 16'h0010;
  localparam logic [15:0] PACKETS = 16'h0020;
  localparam logic [15:0] MATCHES = 16'h0024;
  localparam logic [15:0] OVERSIZE = 16'h0028;
  localparam logic [15:0] MALFORMED = 16'h002C;
  localparam logic [15:0] START_BASE = 16'h0040;
  localparam logic [15:0] TABLE_BASE = 16'h4000;

  // responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // bench sizes
  localparam int MAX_PACKETS = 8192;
  localparam int DRAIN_CYCLES = 60000;
  localparam int TABLE_SLOTS = 2 * 2 * 256 * SLOTS;
  localparam logic [7:0] MARKER = 8'hFF;
  localparam logic [63:0] CHECK_MASK = ~(64'h7 << MATCH_LANE_LSB);
  localparam int WATCHDOG_CYCLES = 300000;

  // ports
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [16:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // Apply the inputs 100 ps after the clock edge that they are driven on
  // Driven in the same time step as the edge, an input reached some registers of the
  // synthesis netlist before that edge and others after it in Verilator: the control
  // registers' read ready took a new arvalid while their state did not, and the read
  // was lost. With the delay every register samples the value from before the edge,
  // at every level.
  localparam real INPUT_DELAY_NS = 0.1;
  wire rst_n_pin;
  wire ctrl_rst_n_pin;
  wire [255:0] s_axis_tdata_pin;
  wire [31:0] s_axis_tkeep_pin;
  wire s_axis_tlast_pin;
  wire [16:0] s_axis_tuser_pin;
  wire s_axis_tvalid_pin;
  wire m_axis_tready_pin;
  wire [15:0] s_axil_awaddr_pin;
  wire s_axil_awvalid_pin;
  wire [31:0] s_axil_wdata_pin;
  wire [3:0] s_axil_wstrb_pin;
  wire s_axil_wvalid_pin;
  wire s_axil_bready_pin;
  wire [15:0] s_axil_araddr_pin;
  wire s_axil_arvalid_pin;
  wire s_axil_rready_pin;
  wire scan_en_pin;
  wire test_mode_pin;
  wire [TOP_SCAN_CHAINS-1:0] scan_in_pin;

  assign #(INPUT_DELAY_NS) rst_n_pin = rst_n;
  assign #(INPUT_DELAY_NS) ctrl_rst_n_pin = ctrl_rst_n;
  assign #(INPUT_DELAY_NS) s_axis_tdata_pin = s_axis_tdata;
  assign #(INPUT_DELAY_NS) s_axis_tkeep_pin = s_axis_tkeep;
  assign #(INPUT_DELAY_NS) s_axis_tlast_pin = s_axis_tlast;
  assign #(INPUT_DELAY_NS) s_axis_tuser_pin = s_axis_tuser;
  assign #(INPUT_DELAY_NS) s_axis_tvalid_pin = s_axis_tvalid;
  assign #(INPUT_DELAY_NS) m_axis_tready_pin = m_axis_tready;
  assign #(INPUT_DELAY_NS) s_axil_awaddr_pin = s_axil_awaddr;
  assign #(INPUT_DELAY_NS) s_axil_awvalid_pin = s_axil_awvalid;
  assign #(INPUT_DELAY_NS) s_axil_wdata_pin = s_axil_wdata;
  assign #(INPUT_DELAY_NS) s_axil_wstrb_pin = s_axil_wstrb;
  assign #(INPUT_DELAY_NS) s_axil_wvalid_pin = s_axil_wvalid;
  assign #(INPUT_DELAY_NS) s_axil_bready_pin = s_axil_bready;
  assign #(INPUT_DELAY_NS) s_axil_araddr_pin = s_axil_araddr;
  assign #(INPUT_DELAY_NS) s_axil_arvalid_pin = s_axil_arvalid;
  assign #(INPUT_DELAY_NS) s_axil_rready_pin = s_axil_rready;
  assign #(INPUT_DELAY_NS) scan_en_pin = scan_en;
  assign #(INPUT_DELAY_NS) test_mode_pin = test_mode;
  assign #(INPUT_DELAY_NS) scan_in_pin = scan_in;

  firefinch_dfa dut (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n_pin),
    .ctrl_rst_n     (ctrl_rst_n_pin),
    .s_axis_tdata   (s_axis_tdata_pin),
    .s_axis_tkeep   (s_axis_tkeep_pin),
    .s_axis_tlast   (s_axis_tlast_pin),
    .s_axis_tuser   (s_axis_tuser_pin),
    .s_axis_tvalid  (s_axis_tvalid_pin),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready_pin),
    .s_axil_awaddr  (s_axil_awaddr_pin),
    .s_axil_awvalid (s_axil_awvalid_pin),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata_pin),
    .s_axil_wstrb   (s_axil_wstrb_pin),
    .s_axil_wvalid  (s_axil_wvalid_pin),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready_pin),
    .s_axil_araddr  (s_axil_araddr_pin),
    .s_axil_arvalid (s_axil_arvalid_pin),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready_pin),
    .scan_en        (scan_en_pin),
    .test_mode      (test_mode_pin),
    .scan_in        (scan_in_pin),
    .scan_out       (scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.111;
  int errors = 0;

  // random numbers
  // The bench keeps its own generator so that a run repeats exactly on every
  // simulator and is not moved by the reseeding of $urandom in gate runs.
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // clocks
  // ctrl_clk toggles on every rising edge of clk, so its rising edges fall on
  // every other clk edge. clk_cycle counts clk edges from 0, and the ctrl_clk
  // edges are the even ones.
  longint clk_cycle = -1;
  longint ctrl_cycle = -1;

  initial begin
    int period_ps;
    int high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk_cycle = clk_cycle + 1;
      if (!ctrl_clk)
        ctrl_cycle = ctrl_cycle + 1;
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  function automatic bit odd_cycle();
    return clk_cycle[0];
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d (%0t): %s", clk_cycle, $realtime, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ctrl_cycles(input int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  // reset tracking
  // Each domain enters reset on the third of its edges after the assertion and
  // leaves it after the fourth edge after the release (synchroniser plus two
  // flops). At those edges every ready and outgoing valid of the domain must be low.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_quiet = 1'b0;
  bit core_judged = 1'b0;
  bit core_was_judged = 1'b0;
  int ctrl_low_edges = 0;
  int ctrl_high_edges = 0;
  bit ctrl_quiet = 1'b0;
  bit ctrl_judged = 1'b0;
  bit ctrl_was_judged = 1'b0;
  bit core_started = 1'b0;
  bit ctrl_started = 1'b0;
  longint core_release_cycle = 0;
  longint core_assert_cycle = 0;

  always @(posedge clk) begin
    core_was_judged = core_judged;
    if (!rst_n) begin
      if (core_high_edges != 0) begin
        core_low_edges = 0;
        core_high_edges = 0;
      end
      core_low_edges = core_low_edges + 1;
      core_quiet = core_low_edges >= 3;
    end else begin
      core_high_edges = core_high_edges + 1;
      core_quiet = core_low_edges >= 3 && core_high_edges <= 4;
      if (core_low_edges >= 3 && core_high_edges == 5)
        core_started = 1'b1;
    end
    core_judged = core_started && rst_n && !core_quiet;
  end

  always @(posedge ctrl_clk) begin
    ctrl_was_judged = ctrl_judged;
    if (!ctrl_rst_n) begin
      if (ctrl_high_edges != 0) begin
        ctrl_low_edges = 0;
        ctrl_high_edges = 0;
      end
      ctrl_low_edges = ctrl_low_edges + 1;
      ctrl_quiet = ctrl_low_edges >= 3;
    end else begin
      ctrl_high_edges = ctrl_high_edges + 1;
      ctrl_quiet = ctrl_low_edges >= 3 && ctrl_high_edges <= 4;
      if (ctrl_low_edges >= 3 && ctrl_high_edges == 5)
        ctrl_started = 1'b1;
    end
    ctrl_judged = ctrl_started && ctrl_rst_n && !ctrl_quiet;
  end

  // check the quiet ports in reset
  always @(posedge clk) begin
    if (core_quiet && s_axis_tready)
      fail("s_axis_tready high while the core is in reset");
    if (core_quiet && m_axis_tvalid)
      fail("m_axis_tvalid high while the core is in reset");
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_quiet && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("AXI4-Lite ready high while the control domain is in reset (aw %b w %b ar %b)",
                     s_axil_awready, s_axil_wready, s_axil_arready));
    if (ctrl_quiet && (s_axil_bvalid || s_axil_rvalid))
      fail($sformatf("AXI4-Lite response valid while the control domain is in reset (b %b r %b)",
                     s_axil_bvalid, s_axil_rvalid));
  end

  // reference table
  logic [31:0] ref_bucket [TABLE_SLOTS];
  logic [31:0] ref_stash [STASH_ENTRIES];
  logic [31:0] ref_root [256];
  logic [18:0] ref_m0 [HASH0_W];
  logic [18:0] ref_m1 [HASH1_W];
  logic [10:0] ref_start [GROUPS];
  logic [10:0] ref_flow_state [4096];
  logic [31:0] hw_stage [SLOTS];

  function automatic int slot_index(input int way, input int bank, input int row, input int slot);
    return ((way * 2 + bank) * 256 + row) * SLOTS + slot;
  endfunction

  function automatic logic [8:0] hash0(input logic [18:0] key);
    logic [8:0] value;
    for (int j = 0; j < HASH0_W; j++)
      value[j] = ^(key & ref_m0[j]);
    return value;
  endfunction

  function automatic logic [7:0] hash1(input logic [18:0] key);
    logic [7:0] value;
    for (int j = 0; j < HASH1_W; j++)
      value[j] = ^(key & ref_m1[j]);
    return value;
  endfunction

  function automatic logic [31:0] make_entry(input logic [10:0] state, input logic [7:0] value,
                                             input logic [10:0] next, input bit accept);
    return {state, value, next, accept, 1'b1};
  endfunction

  // Lookup order: way 0, way 1, stash, root; lowest slot or index first.
  function automatic logic [11:0] ref_lookup(input logic [10:0] state, input logic [7:0] value);
    logic [18:0] key;
    logic [8:0] h0;
    logic [7:0] h1;
    logic [31:0] entry;

    key = {state, value};
    h0 = hash0(key);
    h1 = hash1(key);
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry = ref_bucket[slot_index(0, h0[8], h0[7:0], slot)];
      if (entry[0] && entry[31:13] == key)
        return entry[12:1];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry = ref_bucket[slot_index(1, h0[8], h1, slot)];
      if (entry[0] && entry[31:13] == key)
        return entry[12:1];
    end
    for (int index = 0; index < STASH_ENTRIES; index++) begin
      entry = ref_stash[index];
      if (entry[0] && entry[31:13] == key)
        return entry[12:1];
    end
    return ref_root[value][12:1];
  endfunction

  // packets
  // Raw beats are kept as sent, so that malformed tkeep patterns are replayed
  // exactly; pk_length is the number of bytes the specification says are scanned.
  logic [7:0] byte_pool [$];
  logic [63:0] record_pool [$];
  int packet_count = 0;
  int pk_offset [MAX_PACKETS];
  int pk_beats [MAX_PACKETS];
  logic [31:0] pk_last_keep [MAX_PACKETS];
  logic [11:0] pk_flow [MAX_PACKETS];
  logic [3:0] pk_group [MAX_PACKETS];
  bit pk_start [MAX_PACKETS];
  int pk_length [MAX_PACKETS];
  bit pk_malformed [MAX_PACKETS];
  bit pk_oversize [MAX_PACKETS];
  bit pk_arrived [MAX_PACKETS];
  bit pk_evaluated [MAX_PACKETS];
  bit pk_cut [MAX_PACKETS];
  bit pk_tracer [MAX_PACKETS];
  logic [15:0] pk_seq [MAX_PACKETS];
  int pk_record_base [MAX_PACKETS];
  int pk_record_count [MAX_PACKETS];
  int pk_record_next [MAX_PACKETS];
  int pk_partition [MAX_PACKETS];
  int pk_lane [MAX_PACKETS];
  longint pk_arrival_cycle [MAX_PACKETS];
  int seq_owner [65536];
  int next_seq = 0;
  int eval_queue [$];
  bit hold_eval = 1'b0;

  // counts since the last core reset
  longint count_bytes = 0;
  longint count_packets = 0;
  longint count_records = 0;
  longint count_oversize = 0;
  longint count_malformed = 0;
  longint count_dropped = 0;

  // Store a packet from its raw beats: 32 bytes, a tkeep and an idle gap
  // for each beat.
  logic [31:0] keep_pool [$];
  int gap_pool [$];
  int pk_keep_offset [MAX_PACKETS];

  function automatic int new_raw_packet(input logic [11:0] flow, input logic [3:0] group, input bit start,
                                        input logic [7:0] data [$], input logic [31:0] keeps [$], input int gaps [$]);
    int packet;
    int beats;
    int top;
    bit holes;
    logic [31:0] keep;

    packet = packet_count;
    packet_count = packet_count + 1;
    beats = keeps.size();
    pk_offset[packet] = byte_pool.size();
    pk_keep_offset[packet] = keep_pool.size();
    pk_beats[packet] = beats;
    for (int i = 0; i < beats * 32; i++)
      byte_pool.push_back(data[i]);
    pk_malformed[packet] = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      keep_pool.push_back(keeps[beat]);
      gap_pool.push_back(gaps[beat]);
      if (beat < beats - 1 && keeps[beat] != 32'hFFFF_FFFF)
        pk_malformed[packet] = 1'b1;
    end
    keep = keeps[beats - 1];
    pk_last_keep[packet] = keep;
    top = -1;
    holes = 1'b0;
    for (int i = 0; i < 32; i++)
      if (keep[i])
        top = i;
    for (int i = 0; i < top; i++)
      if (!keep[i])
        holes = 1'b1;
    if (holes || keep == '0)
      pk_malformed[packet] = 1'b1;
    pk_oversize[packet] = (beats - 1) * 32 + top + 1 > MAX_PACKET_BYTES;
    pk_length[packet] = (beats - 1) * 32 + top + 1;
    if (pk_length[packet] > MAX_PACKET_BYTES)
      pk_length[packet] = MAX_PACKET_BYTES;
    pk_flow[packet] = flow;
    pk_group[packet] = group;
    pk_start[packet] = start;
    pk_arrived[packet] = 1'b0;
    pk_evaluated[packet] = 1'b0;
    pk_cut[packet] = 1'b0;
    pk_record_count[packet] = 0;
    pk_record_next[packet] = 0;
    pk_partition[packet] = -1;
    pk_lane[packet] = -1;
    pk_tracer[packet] = 1'b0;
    return packet;
  endfunction

  // Store a packet from its payload. A last_keep of all ones means a tight
  // last beat; bad_beat names a middle beat that gets a tkeep with holes.
  function automatic int new_packet(input logic [11:0] flow, input logic [3:0] group, input bit start,
                                    input logic [7:0] payload [$], input logic [31:0] last_keep,
                                    input int bad_beat);
    logic [7:0] data [$];
    logic [31:0] keeps [$];
    int gaps [$];
    int beats;

    beats = (payload.size() + 31) / 32;
    if (beats == 0)
      beats = 1;
    for (int i = 0; i < beats * 32; i++)
      data.push_back(i < payload.size() ? payload[i] : 8'(random32()));
    for (int beat = 0; beat < beats; beat++) begin
      keeps.push_back(beat == bad_beat ? 32'hF0F0_FFFF : 32'hFFFF_FFFF);
      gaps.push_back(0);
    end
    if (last_keep != 32'hFFFF_FFFF)
      keeps[beats - 1] = last_keep;
    else if (payload.size() == 0)
      keeps[beats - 1] = '0;
    else if (payload.size() % 32 != 0)
      keeps[beats - 1] = (32'h1 << (payload.size() % 32)) - 1;
    return new_raw_packet(flow, group, start, data, keeps, gaps);
  endfunction

  function automatic logic [7:0] packet_byte(input int packet, input int index);
    return byte_pool[pk_offset[packet] + index];
  endfunction

  // Walk the packet through the reference table and store its records.
  function automatic void evaluate(input int packet);
    logic [10:0] state;
    logic [11:0] result;
    logic [63:0] record;

    state = pk_start[packet] ? ref_start[pk_group[packet]] : ref_flow_state[pk_flow[packet]];
    pk_record_base[packet] = record_pool.size();
    for (int i = 0; i < pk_length[packet]; i++) begin
      result = ref_lookup(state, packet_byte(packet, i));
      state = result[11:1];
      if (result[0]) begin
        record = '0;
        record[63:52] = pk_flow[packet];
        record[51:48] = pk_group[packet];
        record[47:37] = state;
        record[36:26] = 11'(i);
        record[15:0] = pk_seq[packet];
        record_pool.push_back(record);
      end
    end
    pk_record_count[packet] = record_pool.size() - pk_record_base[packet];
    ref_flow_state[pk_flow[packet]] = state;
    pk_evaluated[packet] = 1'b1;
  endfunction

  function automatic void release_eval();
    while (eval_queue.size() != 0)
      evaluate(eval_queue.pop_front());
    hold_eval = 1'b0;
  endfunction

  function automatic void packet_arrived(input int packet);
    pk_arrived[packet] = 1'b1;
    pk_arrival_cycle[packet] = clk_cycle;
    if (!rst_n || core_quiet) begin
      pk_cut[packet] = 1'b1;
      return;
    end
    if (pk_malformed[packet])
      count_malformed = count_malformed + 1;
    if (pk_oversize[packet])
      count_oversize = count_oversize + 1;
    if (pk_length[packet] == 0) begin
      count_dropped = count_dropped + 1;
      pk_evaluated[packet] = 1'b1;
      return;
    end
    pk_seq[packet] = 16'(next_seq);
    if (seq_owner[next_seq[15:0]] >= 0 && !pk_cut[seq_owner[next_seq[15:0]]] &&
        pk_record_next[seq_owner[next_seq[15:0]]] != pk_record_count[seq_owner[next_seq[15:0]]])
      fail("sequence number wrapped onto an unfinished packet");
    seq_owner[next_seq[15:0]] = packet;
    next_seq = next_seq + 1;
    count_bytes = count_bytes + pk_length[packet];
    count_packets = count_packets + 1;
    if (hold_eval)
      eval_queue.push_back(packet);
    else
      evaluate(packet);
  endfunction

  // A core reset cuts every packet that has arrived and is not finished. Those
  // are only required to give a prefix of their records before the reset takes
  // effect; the flow records, sequence numbers and counters start again.
  function automatic void core_reset_asserted();
    for (int packet = 0; packet < packet_count; packet++)
      if (pk_arrived[packet] && !pk_cut[packet] && (!pk_evaluated[packet] ||
          pk_record_next[packet] != pk_record_count[packet]))
        pk_cut[packet] = 1'b1;
    for (int packet = 0; packet < packet_count; packet++)
      if (pk_arrived[packet])
        pk_cut[packet] = pk_cut[packet] || pk_record_next[packet] != pk_record_count[packet];
    eval_queue.delete();
    hold_eval = 1'b0;
    lane_clear();
  endfunction

  function automatic void core_reset_released();
    for (int i = 0; i < 65536; i++)
      seq_owner[i] = -1;
    for (int i = 0; i < 4096; i++)
      ref_flow_state[i] = '0;
    next_seq = 0;
    count_bytes = 0;
    count_packets = 0;
    count_records = 0;
    count_oversize = 0;
    count_malformed = 0;
    count_dropped = 0;
    lane_clear();
  endfunction

  // payload driver
  int tx_next = 0;
  int tx_beat = 0;
  int tx_limit = 0;
  int tx_gap_percent = 0;
  int tx_idle = -1;
  bit tx_odd_start = 1'b0;

  function automatic void present_beat(input int packet, input int beat);
    logic [255:0] data;

    for (int i = 0; i < 32; i++)
      data[i*8 +: 8] = byte_pool[pk_offset[packet] + beat * 32 + i];
    s_axis_tdata <= data;
    s_axis_tuser <= {pk_flow[packet], pk_group[packet], pk_start[packet]};
    s_axis_tlast <= beat == pk_beats[packet] - 1;
    s_axis_tkeep <= keep_pool[pk_keep_offset[packet] + beat];
    s_axis_tvalid <= 1'b1;
  endfunction

  always @(posedge clk) begin
    bit accepted;

    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      if (tx_beat == pk_beats[tx_next] - 1) begin
        packet_arrived(tx_next);
        tx_next = tx_next + 1;
        tx_beat = 0;
      end else begin
        tx_beat = tx_beat + 1;
      end
    end
    if (!rst_n) begin
      // drop the packet that the reset cut
      tx_idle = -1;
      if (tx_beat != 0) begin
        pk_arrived[tx_next] = 1'b1;
        pk_cut[tx_next] = 1'b1;
        tx_next = tx_next + 1;
        tx_beat = 0;
      end
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || accepted) begin
      // count the beat's idle cycles down first
      if (tx_next < tx_limit && tx_idle < 0)
        tx_idle = gap_pool[pk_keep_offset[tx_next] + tx_beat];
      if (tx_next < tx_limit && tx_idle == 0 && !(tx_beat == 0 && chance(tx_gap_percent)) &&
          !(tx_odd_start && odd_cycle())) begin
        // The beat shows at the next edge; tx_odd_start makes it an odd one.
        present_beat(tx_next, tx_beat);
        tx_odd_start = 1'b0;
        tx_idle = -1;
      end else begin
        if (tx_idle > 0)
          tx_idle = tx_idle - 1;
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // issue order
  // Every lookup of a tracer packet accepts, so the records of a partition show
  // its lookups in issue order, lane 0 before lane 1 within a cycle. The bench
  // keeps each lane's tracer packets in the order of their last lookup, which is
  // the order in which their contexts became ready again.
  int issue_queue [8][$];
  bit issue_held [4];
  int issue_held_packet [4];
  int issue_held_oldest [4];
  int issue_last_lane [4];
  int issue_run [4];
  int issue_longest_run = 0;
  int issue_lookups = 0;

  // The other lane's context is in flight for at most four of a lane's lookups
  // in a row and then waits at most one, so eight leaves a margin.
  localparam int ISSUE_RUN_LIMIT = 8;

  function automatic void issue_late(input int packet, input int slot, input int oldest);
    fail($sformatf("partition %0d lane %0d: packet %0d (seq %0d) issued while the older packet %0d (seq %0d) waited",
                   slot / 2, slot % 2, packet, pk_seq[packet], oldest, pk_seq[oldest]));
  endfunction

  // A lane picks its oldest ready context unless the other lane issues a
  // lookup in the same cycle, when at least one of the two is its lane's oldest.
  function automatic void issue_order(input int packet, input logic [63:0] record);
    int part;
    int lane;
    int slot;
    int oldest;

    part = int'(record[25:24]);
    lane = int'(record[23]);
    slot = 2 * part + lane;
    issue_lookups = issue_lookups + 1;

    // find the lane's oldest
    // A packet's first lookup follows a prime pass that shows no record, so it is not judged.
    oldest = packet;
    if (pk_record_next[packet] != 0 && issue_queue[slot].size() != 0)
      oldest = issue_queue[slot][0];
    foreach (issue_queue[slot][i])
      if (issue_queue[slot][i] == packet) begin
        issue_queue[slot].delete(i);
        break;
      end
    if (pk_record_next[packet] + 1 < pk_record_count[packet])
      issue_queue[slot].push_back(packet);

    // judge the pick, pairing lane 0 with a lane 1 lookup right behind it
    if (lane == 0) begin
      if (issue_held[part] && issue_held_oldest[part] != issue_held_packet[part])
        issue_late(issue_held_packet[part], 2 * part, issue_held_oldest[part]);
      issue_held[part] = 1'b1;
      issue_held_packet[part] = packet;
      issue_held_oldest[part] = oldest;
    end else if (issue_held[part]) begin
      if (issue_held_oldest[part] != issue_held_packet[part] && oldest != packet)
        issue_late(packet, slot, oldest);
      issue_held[part] = 1'b0;
    end else if (oldest != packet) begin
      issue_late(packet, slot, oldest);
    end

    // bound the runs of one lane, since lane priority alternates every cycle
    issue_run[part] = lane == issue_last_lane[part] ? issue_run[part] + 1 : 1;
    issue_last_lane[part] = lane;
    if (issue_queue[slot ^ 1].size() != 0) begin
      if (issue_run[part] > issue_longest_run)
        issue_longest_run = issue_run[part];
      if (issue_run[part] == ISSUE_RUN_LIMIT + 1)
        fail($sformatf("partition %0d lane %0d: %0d lookups in a row while packet %0d waits in lane %0d", part, lane,
                       issue_run[part], issue_queue[slot ^ 1][0], 1 - lane));
    end
  endfunction

  function automatic void issue_flush();
    for (int part = 0; part < 4; part++) begin
      if (issue_held[part] && issue_held_oldest[part] != issue_held_packet[part])
        issue_late(issue_held_packet[part], 2 * part, issue_held_oldest[part]);
      issue_held[part] = 1'b0;
      issue_run[part] = 0;
    end
  endfunction

  // lane occupancy
  // A packet holds one context of its lane from its first record to its last,
  // and a partition's records keep their order, so the packets open in a lane
  // at any record of its partition can never outnumber the lane's contexts.
  int lane_open [8];
  int lane_open_most = 0;

  function automatic void lane_clear();
    for (int slot = 0; slot < 8; slot++)
      lane_open[slot] = 0;
  endfunction

  function automatic void lane_opened(input int packet);
    int slot;

    slot = 2 * pk_partition[packet] + pk_lane[packet];
    lane_open[slot] = lane_open[slot] + 1;
    if (lane_open[slot] > lane_open_most)
      lane_open_most = lane_open[slot];
    if (lane_open[slot] > CONTEXTS_PER_LANE)
      fail($sformatf("partition %0d lane %0d: packet %0d (seq %0d) is the %0dth packet open in a lane of %0d contexts",
                     pk_partition[packet], pk_lane[packet], packet, pk_seq[packet], lane_open[slot],
                     CONTEXTS_PER_LANE));
  endfunction

  // match stream
  int ready_percent = 100;
  int ready_low_cycles = 0;
  bit record_seen_prev = 1'b0;
  logic [63:0] record_prev = '0;
  longint last_record_cycle = 0;

  always @(posedge clk) begin
    logic [63:0] record;
    int packet;

    // hold a record until it is taken
    if (core_judged && core_was_judged && record_seen_prev) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid dropped without a handshake");
      else if (m_axis_tdata != record_prev)
        fail($sformatf("m_axis_tdata changed while stalled: %h to %h", record_prev, m_axis_tdata));
    end
    record_seen_prev = m_axis_tvalid && !m_axis_tready && core_judged;
    record_prev = m_axis_tdata;

    // check the record taken
    if (m_axis_tvalid && m_axis_tready && core_started && !core_quiet) begin
      record = m_axis_tdata;
      last_record_cycle = clk_cycle;
      count_records = count_records + 1;
      packet = seq_owner[record[15:0]];
      if (record[22:16] != 0)
        fail($sformatf("record %h has reserved bits set", record));
      if (packet >= 0 && pk_evaluated[packet] && pk_tracer[packet] && pk_record_next[packet] < pk_record_count[packet])
        issue_order(packet, record);
      if (packet < 0) begin
        fail($sformatf("record %h has a sequence number that no packet holds", record));
      end else if (!pk_evaluated[packet]) begin
        fail($sformatf("record %h of packet %0d before the packet could be scanned", record, packet));
      end else if (pk_record_next[packet] >= pk_record_count[packet]) begin
        fail($sformatf("record %h is extra: packet %0d (flow %0d, seq %0d) has %0d records",
                       record, packet, pk_flow[packet], pk_seq[packet], pk_record_count[packet]));
      end else if ((record & CHECK_MASK) != record_pool[pk_record_base[packet] + pk_record_next[packet]]) begin
        fail($sformatf("record %h of packet %0d (flow %0d, seq %0d) differs from %h, record %0d of %0d",
                       record, packet, pk_flow[packet], pk_seq[packet],
                       record_pool[pk_record_base[packet] + pk_record_next[packet]],
                       pk_record_next[packet], pk_record_count[packet]));
        pk_record_next[packet] = pk_record_next[packet] + 1;
      end else begin
        if (pk_partition[packet] < 0) begin
          pk_partition[packet] = int'(record[25:24]);
          pk_lane[packet] = int'(record[23]);
          lane_opened(packet);
        end else if (pk_partition[packet] != int'(record[25:24]) || pk_lane[packet] != int'(record[23])) begin
          fail($sformatf("record %h of packet %0d moved from partition %0d lane %0d",
                         record, packet, pk_partition[packet], pk_lane[packet]));
        end
        pk_record_next[packet] = pk_record_next[packet] + 1;
        if (pk_record_next[packet] == pk_record_count[packet])
          lane_open[2 * pk_partition[packet] + pk_lane[packet]] -= 1;
      end
    end

    // drive tready
    if (!core_started) begin
      m_axis_tready <= 1'b0;
    end else if (ready_low_cycles > 0) begin
      ready_low_cycles = ready_low_cycles - 1;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= chance(ready_percent);
    end
  end

  // AXI4-Lite monitor
  int aw_taken = 0;
  int w_taken = 0;
  int b_taken = 0;
  int ar_taken = 0;
  int r_taken = 0;
  bit b_stalled = 1'b0;
  bit r_stalled = 1'b0;
  logic [1:0] b_prev = '0;
  logic [33:0] r_prev = '0;

  // Handshakes are sampled here, in the edge's active region, and the master
  // tasks read the samples after the event. Verilator may resume a task that
  // waits on the clock only after the design's flops have updated.
  event axil_edge;
  bit sample_reset = 1'b0;
  bit sample_aw = 1'b0;
  bit sample_w = 1'b0;
  bit sample_ar = 1'b0;
  bit sample_b = 1'b0;
  bit sample_r = 1'b0;
  logic [1:0] sample_bresp = '0;
  logic [1:0] sample_rresp = '0;
  logic [31:0] sample_rdata = '0;

  always @(posedge ctrl_clk) begin
    sample_reset = !ctrl_rst_n;
    sample_aw = s_axil_awvalid && s_axil_awready;
    sample_w = s_axil_wvalid && s_axil_wready;
    sample_ar = s_axil_arvalid && s_axil_arready;
    sample_b = s_axil_bvalid && s_axil_bready;
    sample_r = s_axil_rvalid && s_axil_rready;
    sample_bresp = s_axil_bresp;
    sample_rresp = s_axil_rresp;
    sample_rdata = s_axil_rdata;
    -> axil_edge;
  end

  always @(posedge ctrl_clk) begin
    if (!ctrl_judged) begin
      aw_taken = 0;
      w_taken = 0;
      b_taken = 0;
      ar_taken = 0;
      r_taken = 0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end else begin
      if (ctrl_was_judged && b_stalled && (!s_axil_bvalid || s_axil_bresp != b_prev))
        fail("write response dropped or changed before bready");
      if (ctrl_was_judged && r_stalled && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_prev))
        fail("read response dropped or changed before rready");
      if (s_axil_bvalid && (aw_taken <= b_taken || w_taken <= b_taken))
        fail("write response without a write");
      if (s_axil_rvalid && ar_taken <= r_taken)
        fail("read response without a read");
      aw_taken = aw_taken + (s_axil_awvalid && s_axil_awready ? 1 : 0);
      w_taken = w_taken + (s_axil_wvalid && s_axil_wready ? 1 : 0);
      ar_taken = ar_taken + (s_axil_arvalid && s_axil_arready ? 1 : 0);
      b_taken = b_taken + (s_axil_bvalid && s_axil_bready ? 1 : 0);
      r_taken = r_taken + (s_axil_rvalid && s_axil_rready ? 1 : 0);
      b_stalled = s_axil_bvalid && !s_axil_bready;
      r_stalled = s_axil_rvalid && !s_axil_rready;
      b_prev = s_axil_bresp;
      r_prev = {s_axil_rresp, s_axil_rdata};
    end
  end

  // AXI4-Lite master
  // Every access starts and ends on a ctrl_clk edge. An access that a control
  // reset cuts returns with cut set and leaves its valids low. axil_transferred
  // tells whether the request had its handshakes (AW and W, or AR) before
  // that, since a request withdrawn in reset was never transferred and must
  // have no effect.
  int axil_ready_percent = 100;
  longint access_cycle = 0;
  longint response_cycle = 0;
  bit axil_transferred = 1'b0;

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit cut);
    bit address_done;
    bit data_done;

    address_done = 1'b0;
    data_done = 1'b0;
    cut = 1'b0;
    response = OKAY;
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    s_axil_wvalid <= 1'b1;
    while (!(address_done && data_done)) begin
      @(axil_edge);
      if (sample_reset) begin
        cut = 1'b1;
        break;
      end
      if (sample_aw) begin
        address_done = 1'b1;
        access_cycle = clk_cycle;
        s_axil_awvalid <= 1'b0;
      end
      if (sample_w) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
      end
    end
    if (!cut) begin
      s_axil_bready <= chance(axil_ready_percent);
      forever begin
        @(axil_edge);
        if (sample_reset) begin
          cut = 1'b1;
          break;
        end
        if (sample_b) begin
          response = sample_bresp;
          response_cycle = clk_cycle;
          break;
        end
        s_axil_bready <= chance(axil_ready_percent);
      end
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    axil_transferred = address_done && data_done;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data,
                           output logic [1:0] response, output bit cut);
    bit address_done;

    address_done = 1'b0;
    cut = 1'b0;
    data = '0;
    response = OKAY;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    while (!address_done) begin
      @(axil_edge);
      if (sample_reset) begin
        cut = 1'b1;
        break;
      end
      if (sample_ar) begin
        address_done = 1'b1;
        access_cycle = clk_cycle;
        s_axil_arvalid <= 1'b0;
      end
    end
    if (!cut) begin
      s_axil_rready <= chance(axil_ready_percent);
      forever begin
        @(axil_edge);
        if (sample_reset) begin
          cut = 1'b1;
          break;
        end
        if (sample_r) begin
          response = sample_rresp;
          data = sample_rdata;
          response_cycle = clk_cycle;
          break;
        end
        s_axil_rready <= chance(axil_ready_percent);
      end
    end
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
    axil_transferred = address_done;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit cut;

    axil_write(address, data, 4'hF, response, cut);
    if (cut)
      fail($sformatf("write of %h cut by a control reset", address));
    else if (response != expected)
      fail($sformatf("write of %h to %h gave response %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit cut;

    axil_read(address, data, response, cut);
    if (cut)
      fail($sformatf("read of %h cut by a control reset", address));
    else if (response != expected)
      fail($sformatf("read of %h gave response %b, expected %b", address, response, expected));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, OKAY);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    read_expect(address, data, OKAY);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                input string name);
    logic [31:0] data;

    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, expected, mask));
  endtask

  // table access
  function automatic logic [15:0] bucket_address(input int way, input int bank, input int row);
    return TABLE_BASE + 16'(4 * (512 * way + 256 * bank + row));
  endfunction

  function automatic logic [15:0] stage_address(input int index);
    return TABLE_BASE + 16'(4 * (12'h400 + index));
  endfunction

  function automatic logic [15:0] stash_address(input int index);
    return TABLE_BASE + 16'(4 * (12'h410 + index));
  endfunction

  function automatic logic [15:0] m0_address(input int row);
    return TABLE_BASE + 16'(4 * (12'h420 + row));
  endfunction

  function automatic logic [15:0] m1_address(input int row);
    return TABLE_BASE + 16'(4 * (12'h440 + row));
  endfunction

  function automatic logic [15:0] root_address(input int value);
    return TABLE_BASE + 16'(4 * (12'h500 + value));
  endfunction

  // Write a bucket from the reference, loading only the staging registers that differ.
  task automatic write_bucket(input int way, input int bank, input int row);
    logic [31:0] entry;

    for (int slot = 0; slot < SLOTS; slot++) begin
      entry = ref_bucket[slot_index(way, bank, row, slot)];
      if (hw_stage[slot] !== entry) begin
        write_register(stage_address(slot), entry);
        hw_stage[slot] = entry;
      end
    end
    write_register(bucket_address(way, bank, row), 32'h0);
  endtask

  task automatic check_bucket(input int way, input int bank, input int row);
    logic [31:0] data;

    read_register(bucket_address(way, bank, row), data);
    if (data != ref_bucket[slot_index(way, bank, row, 0)])
      fail($sformatf("bucket %0d/%0d/%0d slot 0 reads %h, expected %h", way, bank, row, data,
                     ref_bucket[slot_index(way, bank, row, 0)]));
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_register(stage_address(slot), data);
      hw_stage[slot] = data;
      if (data != ref_bucket[slot_index(way, bank, row, slot)])
        fail($sformatf("bucket %0d/%0d/%0d slot %0d reads %h through STAGE, expected %h", way, bank, row,
                       slot, data, ref_bucket[slot_index(way, bank, row, slot)]));
    end
  endtask

  task automatic load_masks();
    for (int j = 0; j < HASH0_W; j++)
      write_register(m0_address(j), 32'(ref_m0[j]));
    for (int j = 0; j < HASH1_W; j++)
      write_register(m1_address(j), 32'(ref_m1[j]));
  endtask

  task automatic load_table();
    $display("loading the table at cycle %0d", clk_cycle);
    load_masks();
    for (int group = 0; group < GROUPS; group++)
      write_register(START_BASE + 16'(4 * group), 32'(ref_start[group]));
    for (int index = 0; index < STASH_ENTRIES; index++)
      write_register(stash_address(index), ref_stash[index]);
    for (int value = 0; value < 256; value++)
      write_register(root_address(value), ref_root[value]);
    for (int way = 0; way < 2; way++)
      for (int bank = 0; bank < 2; bank++)
        for (int row = 0; row < 256; row++)
          write_bucket(way, bank, row);
    $display("table loaded at cycle %0d", clk_cycle);
  endtask

  // random table
  // States below table_states carry transitions on the alphabet; the marker
  // byte has none, so it always falls to the root entry, which accepts. A packet
  // that ends on the marker therefore shows where it was scanned.
  int table_states = 48;
  logic [7:0] alphabet [$];
  logic [10:0] marker_state = 11'd1;

  function automatic bit place_in_bucket(input int way, input logic [31:0] entry);
    logic [18:0] key;
    logic [8:0] h0;
    logic [7:0] h1;
    int row;

    key = entry[31:13];
    h0 = hash0(key);
    h1 = hash1(key);
    row = way == 0 ? int'(h0[7:0]) : int'(h1);
    for (int slot = 0; slot < SLOTS; slot++)
      if (!ref_bucket[slot_index(way, h0[8], row, slot)][0]) begin
        ref_bucket[slot_index(way, h0[8], row, slot)] = entry;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit place_in_stash(input logic [31:0] entry);
    for (int index = 0; index < STASH_ENTRIES; index++)
      if (!ref_stash[index][0]) begin
        ref_stash[index] = entry;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void random_masks();
    for (int j = 0; j < HASH0_W; j++)
      ref_m0[j] = 19'(random32()) | 19'(1 << random_below(19));
    for (int j = 0; j < HASH1_W; j++)
      ref_m1[j] = 19'(random32()) | 19'(1 << random_below(19));
  endfunction

  function automatic void clear_table();
    for (int i = 0; i < TABLE_SLOTS; i++)
      ref_bucket[i] = '0;
    for (int i = 0; i < STASH_ENTRIES; i++)
      ref_stash[i] = '0;
  endfunction

  // Entries of the random DFA, kept so that the table can be placed again
  // under new hash masks.
  logic [31:0] dfa_entries [$];

  function automatic void conflict_buckets();
    int placed [2];
    int way;
    int row;
    logic [10:0] state;
    logic [18:0] key;
    logic [8:0] h0;
    logic [7:0] h1;
    bit free;

    placed[0] = 0;
    placed[1] = 0;
    for (int step = 0; step < table_states; step++) begin
      state = 11'((step * 7) % table_states);
      foreach (alphabet[i]) begin
        key = {state, alphabet[i]};
        way = (step + i) % 2;
        if (placed[way] >= 3 || key_copies(key) != 0)
          continue;
        h0 = hash0(key);
        h1 = hash1(key);
        row = way == 0 ? int'(h0[7:0]) : int'(h1);
        free = 1'b1;
        for (int slot = 0; slot < SLOTS; slot++)
          free = free && !ref_bucket[slot_index(way, h0[8], row, slot)][0];
        if (!free)
          continue;
        for (int slot = 0; slot < SLOTS; slot++)
          ref_bucket[slot_index(way, h0[8], row, slot)] =
            make_entry(state, alphabet[i], 11'((int'(state) * 5 + 7 * slot + 1) % table_states), slot != 0);
        placed[way] = placed[way] + 1;
      end
    end
  endfunction

  function automatic void place_entries();
    int conflicts;
    logic [31:0] entry;
    logic [31:0] other;

    clear_table();
    conflicts = 0;
    foreach (dfa_entries[i]) begin
      entry = dfa_entries[i];
      if (i % 97 == 5 && place_in_stash(entry))
        continue;
      if (i % 13 == 3 && place_in_bucket(1, entry)) begin
        // A conflicting copy in the stash must lose to way 1.
        other = entry ^ (32'h1 << 2 + random_below(11));
        if (i % 26 == 3)
          void'(place_in_stash(other));
        continue;
      end
      if (place_in_bucket(0, entry)) begin
        // A conflicting copy in way 1 must lose to way 0, an identical one is harmless.
        if (i % 11 == 1)
          void'(place_in_bucket(1, entry ^ (32'h1 << 1)));
        else if (i % 11 == 2)
          void'(place_in_bucket(1, entry));
        continue;
      end
      if (place_in_bucket(1, entry))
        continue;
      if (!place_in_stash(entry))
        conflicts = conflicts + 1;
    end

    // Keys without a DFA entry get a bucket of four copies in one way, each
    // with another result. Only slot 0 answers, and it alone does not accept.
    conflict_buckets();

    // invalid entries with live tags
    for (int i = 0; i < 16; i++) begin
      entry = dfa_entries[random_below(dfa_entries.size())];
      void'(place_in_bucket(random_below(2), {entry[31:13], ~entry[12:1], 1'b0}));
    end
    if (conflicts != 0)
      $display("%0d entries found no place and fall to the root", conflicts);
  endfunction

  function automatic void random_table(input int states, input int alphabet_size, input int fill_percent,
                                       input int accept_percent);
    logic [7:0] value;
    bit fresh;

    table_states = states;
    alphabet.delete();
    while (alphabet.size() < alphabet_size) begin
      value = 8'(random32());
      fresh = value != MARKER;
      foreach (alphabet[i])
        if (alphabet[i] == value)
          fresh = 1'b0;
      if (fresh)
        alphabet.push_back(value);
    end
    random_masks();
    dfa_entries.delete();
    for (int state = 0; state < states; state++)
      foreach (alphabet[i])
        if (chance(fill_percent))
          dfa_entries.push_back(make_entry(11'(state), alphabet[i], 11'(random_below(states)),
                                           chance(accept_percent)));
    place_entries();
    for (int i = 0; i < 256; i++)
      ref_root[i] = {19'(random32()), 11'(random_below(states)), chance(2), 1'(random32())};
    marker_state = 11'(random_below(states));
    ref_root[MARKER] = {19'h0, marker_state, 1'b1, 1'b1};
    for (int group = 0; group < GROUPS; group++)
      ref_start[group] = 11'(random_below(states));
    $display("random table: %0d states, %0d bytes, %0d entries", states, alphabet_size, dfa_entries.size());
  endfunction

  // random packets
  logic [11:0] flow_pool [$];
  int group_limit = GROUPS;

  function automatic void random_flows(input int count);
    flow_pool.delete();
    for (int i = 0; i < count; i++)
      flow_pool.push_back(12'(random32()));
  endfunction

  function automatic int random_packet(input int min_length, input int max_length, input int marker_percent);
    logic [7:0] payload [$];
    int length;

    length = min_length + random_below(max_length - min_length + 1);
    for (int i = 0; i < length; i++)
      payload.push_back(chance(95) ? alphabet[random_below(alphabet.size())] : 8'(random32() & 32'hFE));
    if (length != 0 && chance(marker_percent))
      payload[length - 1] = MARKER;
    return new_packet(flow_pool[random_below(flow_pool.size())], 4'(random_below(group_limit)), chance(25), payload,
                      32'hFFFF_FFFF, -1);
  endfunction

  task automatic send_random(input int count, input int min_length, input int max_length, input int marker_percent);
    for (int i = 0; i < count; i++)
      void'(random_packet(min_length, max_length, marker_percent));
    tx_limit = packet_count;
  endtask

  // Long packets of distinct flows, sent back to back, hold every context of
  // every lane at once. Each ends on the marker, so every context sends a record.
  task automatic send_crowd(input int count, input int length);
    logic [7:0] payload [$];

    for (int i = 0; i < count; i++) begin
      payload.delete();
      for (int j = 0; j < length; j++)
        payload.push_back(alphabet[random_below(alphabet.size())]);
      payload[length - 1] = MARKER;
      void'(new_packet(12'(3000 + i), 4'(i), 1'b1, payload, 32'hFFFF_FFFF, -1));
    end
    tx_limit = packet_count;
  endtask

  // completion
  function automatic bit packet_done(input int packet);
    return pk_cut[packet] || (pk_arrived[packet] && pk_evaluated[packet] &&
                              pk_record_next[packet] == pk_record_count[packet]);
  endfunction

  function automatic int open_packets();
    int count;

    count = 0;
    for (int packet = 0; packet < packet_count; packet++)
      if (!packet_done(packet))
        count = count + 1;
    return count;
  endfunction

  // Wait until every packet sent has given all its records and the block
  // reports all of them finished and idle.
  task automatic wait_drained(input string phase);
    logic [31:0] data;
    longint start;

    start = clk_cycle;
    while (tx_next < tx_limit || open_packets() != 0) begin
      wait_cycles(200);
      if (clk_cycle - start > DRAIN_CYCLES) begin
        fail($sformatf("%s: %0d packets still open", phase, open_packets()));
        for (int packet = 0; packet < packet_count; packet++)
          if (!packet_done(packet))
            $display("open packet %0d: flow %0d, seq %0d, %0d bytes, %0d of %0d records, arrived %0d", packet,
                     pk_flow[packet], pk_seq[packet], pk_length[packet], pk_record_next[packet],
                     pk_record_count[packet], pk_arrived[packet]);
        return;
      end
    end
    @(posedge ctrl_clk);
    forever begin
      read_register(PACKETS, data);
      if (data == 32'(count_packets))
        break;
      if (clk_cycle - start > DRAIN_CYCLES) begin
        fail($sformatf("%s: PACKETS reads %0d, %0d packets sent", phase, data, count_packets));
        return;
      end
      wait_ctrl_cycles(50);
    end
    wait_cycles(100);
    @(posedge ctrl_clk);
    check_register(STATUS, 32'h3, 32'h1, "STATUS after the traffic");
    $display("%s drained at cycle %0d: %0d packets, %0d records", phase, clk_cycle, count_packets, count_records);
  endtask

  // Compare every counter with the bench's counts since the last core reset.
  // A partition's bytes are exact when every packet showed its partition in a
  // record. Otherwise what a partition counts beyond the packets seen there
  // must be made of whole packets that showed no record.
  task automatic check_counters(input string phase);
    logic [31:0] bytes [4];
    longint known [4];
    longint unknown;
    longint total;
    longint excess;
    int unknown_lengths [$];
    logic [63:0] reachable [];
    logic [63:0] moved;
    int words;
    int shift_words;
    int shift_bits;

    for (int part = 0; part < 4; part++)
      known[part] = 0;
    unknown = 0;
    for (int packet = 0; packet < packet_count; packet++)
      if (pk_arrived[packet] && !pk_cut[packet] && pk_length[packet] != 0 && pk_seq[packet] < 16'(next_seq) &&
          seq_owner[pk_seq[packet]] == packet) begin
        if (pk_partition[packet] >= 0) begin
          known[pk_partition[packet]] = known[pk_partition[packet]] + pk_length[packet];
        end else begin
          unknown = unknown + pk_length[packet];
          unknown_lengths.push_back(pk_length[packet]);
        end
      end

    // find every sum of whole packets without a record, one bit a sum
    words = int'(unknown / 64) + 2;
    reachable = new[words];
    foreach (reachable[w])
      reachable[w] = '0;
    reachable[0][0] = 1'b1;
    foreach (unknown_lengths[i]) begin
      shift_words = unknown_lengths[i] / 64;
      shift_bits = unknown_lengths[i] % 64;
      for (int w = words - 1; w >= shift_words; w--) begin
        moved = reachable[w - shift_words] << shift_bits;
        if (shift_bits != 0 && w > shift_words)
          moved = moved | (reachable[w - shift_words - 1] >> (64 - shift_bits));
        reachable[w] = reachable[w] | moved;
      end
    end

    total = 0;
    for (int part = 0; part < 4; part++) begin
      read_register(BYTES_BASE + 16'(4 * part), bytes[part]);
      total = total + bytes[part];
      excess = longint'(bytes[part]) - known[part];
      if (excess < 0 || excess > unknown)
        fail($sformatf("%s: BYTES[%0d] reads %0d, expected %0d plus up to %0d", phase, part, bytes[part],
                       known[part], unknown));
      else if (!reachable[excess / 64][excess % 64])
        fail($sformatf("%s: BYTES[%0d] reads %0d, %0d over the packets seen there, which no set of the %0d packets without a record adds up to",
                       phase, part, bytes[part], excess, unknown_lengths.size()));
    end
    if (32'(total) != 32'(count_bytes))
      fail($sformatf("%s: BYTES add up to %0d, expected %0d", phase, total, count_bytes));
    check_register(PACKETS, 32'hFFFF_FFFF, 32'(count_packets), {phase, ": PACKETS"});
    check_register(MATCHES, 32'hFFFF_FFFF, 32'(count_records), {phase, ": MATCHES"});
    check_register(OVERSIZE, 32'hFFFF_FFFF, 32'(count_oversize), {phase, ": OVERSIZE"});
    check_register(MALFORMED, 32'hFFFF_FFFF, 32'(count_malformed), {phase, ": MALFORMED"});
    $display("%s counters: bytes %0d (%0d %0d %0d %0d), packets %0d, matches %0d, oversize %0d, malformed %0d",
             phase, total, bytes[0], bytes[1], bytes[2], bytes[3], count_packets, count_records, count_oversize,
             count_malformed);
    $display("%s partitions: %0d bytes of %0d packets without a record, at most %0d packets open in one lane",
             phase, unknown, unknown_lengths.size(), lane_open_most);
  endtask

  // resets
  // Assert a reset at a random point of the current cycle, hold it for the
  // given number of its clock's cycles and release it at another random point.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    core_assert_cycle = clk_cycle;
    core_reset_asserted();
    repeat (cycles) @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b1;
    core_release_cycle = clk_cycle;
    core_reset_released();
    $display("core reset from cycle %0d to %0d", core_assert_cycle, core_release_cycle);
  endtask

  task automatic ctrl_reset(input int cycles);
    longint start;

    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    start = clk_cycle;
    ctrl_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (cycles) @(posedge ctrl_clk);
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    ctrl_rst_n = 1'b1;
    $display("control reset from cycle %0d to %0d", start, clk_cycle);
  endtask

  task automatic both_reset();
    fork
      core_reset(16);
      ctrl_reset(8);
    join
  endtask

  // Start: both resets, then enable after the table load.
  task automatic power_up();
    #0.2;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_reset_asserted();
    core_assert_cycle = 0;
    repeat (20) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    core_reset_released();
    core_release_cycle = clk_cycle;
    @(posedge ctrl_clk);
    for (int slot = 0; slot < SLOTS; slot++)
      hw_stage[slot] = 32'hxxxx_xxxx;
  endtask

  // Start from the registers' power-up values with both resets at their
  // minimum lengths. The run must be given +verilator+rand+reset+2, and two
  // unreset output registers show whether it was: without it they start at
  // zero. All ones is a fixed start of sign-off's gate simulation and passes.
  task automatic power_up_minimum();
    logic [95:0] start_state;

    #0.1;
    start_state = {m_axis_tdata, s_axil_rdata};
    if (start_state == '0)
      fail($sformatf("registers start at %h, not from a random state", start_state));
    else
      $display("random start: m_axis_tdata %h, s_axil_rdata %h", m_axis_tdata, s_axil_rdata);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_reset_asserted();
    core_assert_cycle = 0;
    fork
      begin
        repeat (16) @(posedge clk);
        #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
        rst_n = 1'b1;
        core_release_cycle = clk_cycle;
      end
      begin
        repeat (8) @(posedge ctrl_clk);
        #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
        ctrl_rst_n = 1'b1;
      end
    join
    core_reset_released();
    $display("both resets released at cycle %0d after their minimum lengths", clk_cycle);
    @(posedge ctrl_clk);
    for (int slot = 0; slot < SLOTS; slot++)
      hw_stage[slot] = 32'hxxxx_xxxx;
  endtask

  task automatic enable();
    write_register(CTRL, 32'h1);
  endtask

  // watchdog
  // A run made of several parts moves the limit on at the start of each.
  longint watchdog_cycles = WATCHDOG_CYCLES;

  initial begin
    wait (clk_cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run not finished after %0d cycles, %0d packets open", watchdog_cycles,
                   open_packets()));
    $display("BENCH FAIL");
    $finish;
  end

  `include "firefinch_dfa_tb_runs.svh"

  initial begin
    for (int i = 0; i < 65536; i++)
      seq_owner[i] = -1;
    for (int i = 0; i < 4096; i++)
      ref_flow_state[i] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "reset_sweep")
      power_up_minimum();
    else
      power_up();
    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "ordering": run_ordering();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "ctrl_reset": run_ctrl_reset();
      "both_reset": run_both_reset();
      "updates": run_updates();
      "hash": run_hash();
      "order": run_order();
      "reset_sweep": run_reset_sweep();
      "refill": run_refill();
      default: fail({"unknown test ", test_name});
    endcase
    $display("run %s finished at cycle %0d with %0d errors", test_name, clk_cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
