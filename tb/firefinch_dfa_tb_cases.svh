// firefinch-dfa testbench cases from tests/cases

  localparam int CASE_CONFIG_LINES = 16384;
  localparam int CASE_BEAT_LINES = 16384;
  localparam int CASE_RECORD_LINES = 16384;

  logic [47:0] case_config [CASE_CONFIG_LINES];
  logic [319:0] case_beats [CASE_BEAT_LINES];
  logic [63:0] case_expect [CASE_RECORD_LINES];
  logic [31:0] case_counts [4];
  int case_first_record = 0;
  int case_first_packet = 0;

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
    case_first_packet = packet_count;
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

  // workload draws
  // Each draw is a case of its own table, masks and flows, run after a core
  // reset that clears the flow records and counters of the one before.
  localparam int WORKLOAD_MAX_DRAWS = 16;
  localparam int WORKLOAD_LEAD = 6000;
  localparam int WORKLOAD_WINDOW = 24000;

  logic [31:0] workload_list [WORKLOAD_MAX_DRAWS + 1];
  longint workload_rates [WORKLOAD_MAX_DRAWS][4];

  // Wait until the core has left reset and its flow sweep has ended.
  task automatic wait_swept(input string name);
    logic [31:0] data;
    longint start;

    start = clk_cycle;
    @(posedge ctrl_clk);
    wait_cycles(20);
    @(posedge ctrl_clk);
    forever begin
      read_register(STATUS, data);
      if (data[1:0] == 2'b01)
        break;
      if (clk_cycle - start > 2000) begin
        fail($sformatf("%s: STATUS reads %h %0d cycles after the core reset", name, data, clk_cycle - start));
        return;
      end
      wait_ctrl_cycles(20);
    end
  endtask

  // The window is timed from the clk cycle after each read's address
  // handshake, which is an odd cycle. Both sets of reads start on ctrl_clk
  // edges exactly WORKLOAD_WINDOW cycles apart, so each partition's counter is
  // read at the same place in both.
  task automatic measure_draw(input string name, input int draw);
    logic [31:0] start_bytes [4];
    logic [31:0] end_bytes [4];
    longint start_cycle [4];
    longint end_cycle [4];
    longint payload_cycle;
    longint first_read;
    longint bytes;
    longint cycles;
    logic [31:0] data;

    // find the payload's first cycle
    tx_limit = packet_count;
    do
      @(posedge clk);
    while (!s_axis_tvalid);
    payload_cycle = clk_cycle;
    wait_cycles(WORKLOAD_LEAD);

    // measured window
    @(posedge ctrl_clk);
    first_read = clk_cycle;
    for (int part = 0; part < 4; part++) begin
      read_register(BYTES_BASE + 16'(4 * part), start_bytes[part]);
      start_cycle[part] = access_cycle + 1;
    end
    while (clk_cycle < first_read + WORKLOAD_WINDOW)
      @(posedge ctrl_clk);
    for (int part = 0; part < 4; part++) begin
      read_register(BYTES_BASE + 16'(4 * part), end_bytes[part]);
      end_cycle[part] = access_cycle + 1;
    end
    if (tx_next >= tx_limit)
      fail($sformatf("%s: the payload ran out inside the window", name));

    for (int part = 0; part < 4; part++) begin
      bytes = longint'(end_bytes[part] - start_bytes[part]);
      cycles = end_cycle[part] - start_cycle[part];
      if (start_cycle[part][0] != 1'b1 || start_cycle[part] < payload_cycle + WORKLOAD_LEAD ||
          cycles < WORKLOAD_WINDOW)
        fail($sformatf("%s: the window of partition %0d is not as specified", name, part));
      workload_rates[draw][part] = bytes * 1000 / cycles;
      $display("%s partition %0d: %0d bytes in %0d cycles from cycle %0d (payload from %0d), %0d per 1,000 cycles",
               name, part, bytes, cycles, start_cycle[part], payload_cycle, workload_rates[draw][part]);

      // Two lanes of one byte a cycle bound what a partition can scan.
      if (bytes > 2 * cycles)
        fail($sformatf("%s: partition %0d scanned %0d bytes in %0d cycles, more than its two lanes can", name,
                       part, bytes, cycles));
    end
    read_register(PACKETS, data);
    $display("%s in the window: %0d packets arrived of %0d, %0d finished, %0d records taken", name,
             tx_next - case_first_packet, tx_limit - case_first_packet, data, count_records);
  endtask

  task automatic run_workload();
    int draws;
    string name;
    string line;
    longint lowest;
    longint draw_lowest;

    for (int i = 0; i <= WORKLOAD_MAX_DRAWS; i++)
      workload_list[i] = '0;
    $readmemh("tests/cases/workload/draws.hex", workload_list);
    draws = int'(workload_list[0]);
    if (draws == 0 || draws > WORKLOAD_MAX_DRAWS) begin
      fail($sformatf("the workload lists %0d draws, expected 1 to %0d", draws, WORKLOAD_MAX_DRAWS));
      return;
    end
    $display("workload: %0d draws", draws);

    // run each draw
    for (int draw = 0; draw < draws; draw++) begin
      name = $sformatf("workload/%0d", workload_list[draw + 1]);
      watchdog_cycles = clk_cycle + WATCHDOG_CYCLES;
      if (draw != 0) begin
        core_reset(16);
        wait_swept(name);
      end
      load_case(name);
      if (packet_count > MAX_PACKETS) begin
        fail($sformatf("%s: %0d packets in all, the bench holds %0d", name, packet_count, MAX_PACKETS));
        return;
      end
      measure_draw(name, draw);
      wait_drained(name);
      check_case(name);
    end

    // summary
    $display("workload draws in bytes per 1,000 cycles:");
    $display("  draw          part 0  part 1  part 2  part 3  lowest");
    lowest = -1;
    for (int draw = 0; draw < draws; draw++) begin
      draw_lowest = workload_rates[draw][0];
      for (int part = 1; part < 4; part++)
        if (workload_rates[draw][part] < draw_lowest)
          draw_lowest = workload_rates[draw][part];
      if (lowest < 0 || draw_lowest < lowest)
        lowest = draw_lowest;
      line = $sformatf("  %-12s", $sformatf("workload/%0d", workload_list[draw + 1]));
      for (int part = 0; part < 4; part++)
        line = {line, $sformatf("  %6d", workload_rates[draw][part])};
      $display("%s  %6d", line, draw_lowest);
    end
    $display("FIGURE partition_bytes_per_kcycle %0d", lowest);
  endtask
