// firefinch-dfa testbench cases from tests/cases

  localparam int CASE_CONFIG_LINES = 16384;
  localparam int CASE_BEAT_LINES = 16384;
  localparam int CASE_RECORD_LINES = 16384;

  logic [47:0] case_config [CASE_CONFIG_LINES];
  logic [319:0] case_beats [CASE_BEAT_LINES];
  logic [63:0] case_expect [CASE_RECORD_LINES];
  logic [31:0] case_counts [4];
  int case_first_record = 0;

  // Follow a configuration write in the reference table.
  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    int word;

    if (address >= START_BASE && address < START_BASE + 16'(4 * GROUPS)) begin
      ref_start[(address - START_BASE) / 4] = data[10:0];
      return;
    end
    if (address < TABLE_BASE)
      return;
    word = int'(address - TABLE_BASE) / 4;
    if (word < 12'h400) begin
      for (int slot = 0; slot < SLOTS; slot++)
        ref_bucket[slot_index(word / 512, (word / 256) % 2, word % 256, slot)] = hw_stage[slot];
    end else if (word < 12'h404) begin
      hw_stage[word - 12'h400] = data;
    end else if (word >= 12'h410 && word < 12'h418) begin
      ref_stash[word - 12'h410] = data;
    end else if (word >= 12'h420 && word < 12'h420 + HASH0_W) begin
      ref_m0[word - 12'h420] = data[18:0];
    end else if (word >= 12'h440 && word < 12'h440 + HASH1_W) begin
      ref_m1[word - 12'h440] = data[18:0];
    end else if (word >= 12'h500 && word < 12'h600) begin
      ref_root[word - 12'h500] = data;
    end
  endfunction

  // Issue a case's configuration writes and store its packets.
  task automatic load_case(input string name);
    string folder;
    logic [7:0] data [$];
    logic [31:0] keeps [$];
    int gaps [$];
    logic [16:0] user;
    logic [319:0] beat;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++)
      case_counts[i] = '0;
    $readmemh({folder, "counts.hex"}, case_counts);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "expect.hex"}, case_expect);
    if (case_counts[0] == 0 || case_counts[1] == 0 || case_counts[0] > CASE_CONFIG_LINES ||
        case_counts[1] > CASE_BEAT_LINES || case_counts[2] > CASE_RECORD_LINES) begin
      fail({"case ", name, " is missing or too large"});
      return;
    end
    $display("case %s: %0d configuration writes, %0d beats, %0d records, %0d bytes", name, case_counts[0],
             case_counts[1], case_counts[2], case_counts[3]);

    // configuration
    for (int i = 0; i < int'(case_counts[0]); i++) begin
      write_register(case_config[i][47:32], case_config[i][31:0]);
      shadow_write(case_config[i][47:32], case_config[i][31:0]);
    end
    $display("case %s configured at cycle %0d", name, clk_cycle);

    // packets
    case_first_record = record_pool.size();
    for (int i = 0; i < int'(case_counts[1]); i++) begin
      beat = case_beats[i];
      if (keeps.size() == 0)
        user = beat[308:292];
      for (int j = 0; j < 32; j++)
        data.push_back(beat[j*8 +: 8]);
      keeps.push_back(beat[287:256]);
      gaps.push_back(int'(beat[319:312]));
      if (beat[288]) begin
        void'(new_raw_packet(user[16:5], user[4:1], user[0], data, keeps, gaps));
        data.delete();
        keeps.delete();
        gaps.delete();
      end
    end
    if (keeps.size() != 0)
      fail({"case ", name, " ends inside a packet"});
  endtask

  // Compare the bench's own reference with the model's expect.hex, and the
  // counters with the case's counts.
  task automatic check_case(input string name);
    int count;

    count = record_pool.size() - case_first_record;
    if (count != int'(case_counts[2]))
      fail($sformatf("case %s: the bench's reference gives %0d records, expect.hex %0d", name, count,
                     case_counts[2]));
    for (int i = 0; i < count && i < int'(case_counts[2]); i++)
      if (record_pool[case_first_record + i] != (case_expect[i] & CHECK_MASK)) begin
        fail($sformatf("case %s: record %0d of the bench's reference is %h, expect.hex has %h", name, i,
                       record_pool[case_first_record + i], case_expect[i]));
        break;
      end
    if (count_bytes != longint'(case_counts[3]))
      fail($sformatf("case %s: %0d bytes sent for scanning, counts.hex gives %0d", name, count_bytes,
                     case_counts[3]));
    check_counters(name);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    tx_limit = packet_count;
    wait_drained(name);
    check_case(name);
  endtask

  task automatic run_directed();
    run_case("directed");
  endtask

  task automatic run_ordering();
    run_case("ordering");
  endtask

  // The window is timed from the clk cycle after each read's address
  // handshake, which is an odd cycle, and each partition's counter is read at
  // the same place in both sequences.
  task automatic run_workload();
    logic [31:0] start_bytes [4];
    logic [31:0] end_bytes [4];
    longint start_cycle [4];
    longint end_cycle [4];
    longint rate;
    longint lowest;
    logic [31:0] data;
    bit ran_out;

    load_case("workload");
    tx_limit = packet_count;
    wait (pk_arrived[0]);
    wait_cycles(4000);

    // measured window
    @(posedge ctrl_clk);
    for (int part = 0; part < 4; part++) begin
      read_register(BYTES_BASE + 16'(4 * part), start_bytes[part]);
      start_cycle[part] = access_cycle + 1;
    end
    wait_cycles(20100);
    @(posedge ctrl_clk);
    for (int part = 0; part < 4; part++) begin
      read_register(BYTES_BASE + 16'(4 * part), end_bytes[part]);
      end_cycle[part] = access_cycle + 1;
    end
    ran_out = tx_next >= tx_limit && open_packets() == 0;
    lowest = -1;
    for (int part = 0; part < 4; part++) begin
      if (start_cycle[part][0] != 1'b1 || end_cycle[part] - start_cycle[part] < 20000)
        fail("bench: the measured window is not as specified");
      rate = longint'(end_bytes[part] - start_bytes[part]) * 1000 / (end_cycle[part] - start_cycle[part]);
      $display("partition %0d: %0d bytes in %0d cycles from cycle %0d, %0d per 1,000 cycles", part,
               end_bytes[part] - start_bytes[part], end_cycle[part] - start_cycle[part], start_cycle[part], rate);
      if (lowest < 0 || rate < lowest)
        lowest = rate;
    end
    if (ran_out)
      $display("note: the payload ran out inside the window");
    read_register(PACKETS, data);
    $display("in the window: %0d packets arrived of %0d, %0d finished, %0d records taken", tx_next, tx_limit, data,
             count_records);
    $display("FIGURE partition_bytes_per_kcycle %0d", lowest);

    wait_drained("workload");
    check_case("workload");
  endtask
