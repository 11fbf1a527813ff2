// firefinch-dfa testbench runs

  // probes
  // A probe entry carries a state that no packet reaches, so writing or
  // clearing it changes no lookup while traffic runs.
  function automatic logic [31:0] probe_entry();
    return make_entry(11'(1024 + random_below(1024)), 8'(random32()), 11'(random32()), chance(50));
  endfunction

  // Write a bucket, staging registers first, and return whether every access
  // was answered OKAY and whether the bucket write may have taken effect, which
  // it may only if answered OKAY or cut by a control reset after its
  // handshakes. Any response is accepted; the caller checks the effect.
  task automatic probe_bucket_write(input int way, input int bank, input int row, input logic [31:0] entries [SLOTS],
                                    output bit all_okay, output bit may_be_new);
    logic [1:0] response;
    bit cut;
    bit bucket_okay;

    all_okay = 1'b1;
    bucket_okay = 1'b0;
    may_be_new = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      axil_write(stage_address(slot), entries[slot], 4'hF, response, cut);
      if (cut || response != OKAY)
        all_okay = 1'b0;
      if (!cut && response != OKAY && response != SLVERR)
        fail($sformatf("STAGE write gave response %b", response));
      if (cut)
        break;
    end
    if (all_okay) begin
      axil_write(bucket_address(way, bank, row), 32'h0, 4'hF, response, cut);
      bucket_okay = !cut && response == OKAY;
      may_be_new = bucket_okay || (cut && axil_transferred);
      if (!cut && response != OKAY && response != SLVERR)
        fail($sformatf("bucket write gave response %b", response));
    end
    all_okay = all_okay && bucket_okay;
    for (int slot = 0; slot < SLOTS; slot++)
      hw_stage[slot] = 32'hxxxx_xxxx;
  endtask

  // Read a bucket back and check it against the write's outcome; the
  // reference follows what was found.
  task automatic settle_bucket(input int way, input int bank, input int row, input logic [31:0] old_entries [SLOTS],
                               input logic [31:0] new_entries [SLOTS], input bit must_be_new, input bit may_be_new,
                               input string phase);
    logic [31:0] data [SLOTS];
    logic [31:0] first;
    bit is_old;
    bit is_new;

    read_register(bucket_address(way, bank, row), first);
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_register(stage_address(slot), data[slot]);
      hw_stage[slot] = data[slot];
    end
    if (first != data[0])
      fail($sformatf("%s: bucket read returned %h but STAGE[0] holds %h", phase, first, data[0]));
    is_old = 1'b1;
    is_new = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      is_old = is_old && data[slot] == old_entries[slot];
      is_new = is_new && data[slot] == new_entries[slot];
    end
    if (must_be_new && !is_new)
      fail($sformatf("%s: bucket %0d/%0d/%0d lacks a write that was answered OKAY", phase, way, bank, row));
    else if (!may_be_new && !is_old)
      fail($sformatf("%s: bucket %0d/%0d/%0d changed by a write that was refused or never transferred", phase, way,
                     bank, row));
    else if (!is_old && !is_new)
      fail($sformatf("%s: bucket %0d/%0d/%0d holds part of a write", phase, way, bank, row));
    for (int slot = 0; slot < SLOTS; slot++)
      ref_bucket[slot_index(way, bank, row, slot)] = is_new ? new_entries[slot] : old_entries[slot];
  endtask

  // A bucket write of probe entries that a reset may cut at any point.
  task automatic probe_bucket(input string phase, input int reset_kind, input int reset_delay);
    logic [31:0] old_entries [SLOTS];
    logic [31:0] new_entries [SLOTS];
    int way;
    int bank;
    int row;
    int slot;
    bit all_okay;
    bit may_be_new;

    // pick a bucket with a free slot
    do begin
      way = random_below(2);
      bank = random_below(2);
      row = random_below(256);
      slot = random_below(SLOTS);
    end while (ref_bucket[slot_index(way, bank, row, slot)][0]);
    for (int i = 0; i < SLOTS; i++) begin
      old_entries[i] = ref_bucket[slot_index(way, bank, row, i)];
      new_entries[i] = old_entries[i];
    end
    new_entries[slot] = probe_entry();
    fork
      probe_bucket_write(way, bank, row, new_entries, all_okay, may_be_new);
      begin
        wait_cycles(reset_delay);
        if (reset_kind == 1)
          core_reset(16);
        else if (reset_kind == 2)
          ctrl_reset(8);
        else if (reset_kind == 3)
          both_reset();
      end
    join
    wait_cycles(40);
    @(posedge ctrl_clk);
    settle_bucket(way, bank, row, old_entries, new_entries, all_okay, may_be_new, phase);
  endtask

  // Write a start state of a group that the traffic does not use, with a
  // reset at a random point, and check that it took effect whole or not at all.
  task automatic probe_start(input int group, input int reset_kind, input int reset_delay, input string phase);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit cut;
    bit transferred;

    read_register(START_BASE + 16'(4 * group), previous);
    value = 32'(random32() & 32'h7FF);
    fork
      begin
        axil_write(START_BASE + 16'(4 * group), value, 4'hF, response, cut);
        transferred = axil_transferred;
      end
      begin
        wait_cycles(reset_delay);
        if (reset_kind == 1)
          core_reset(16);
        else if (reset_kind == 2)
          ctrl_reset(8);
        else if (reset_kind == 3)
          both_reset();
      end
    join
    wait_cycles(40);
    @(posedge ctrl_clk);
    read_register(START_BASE + 16'(4 * group), data);
    if (!cut && response == OKAY && data[10:0] != value[10:0])
      fail($sformatf("%s: START_STATE[%0d] reads %h after a write of %h answered OKAY", phase, group, data, value));
    else if (!cut && response != OKAY && data[10:0] != previous[10:0])
      fail($sformatf("%s: START_STATE[%0d] changed by a write answered %b", phase, group, response));
    else if (cut && !transferred && data[10:0] != previous[10:0])
      fail($sformatf("%s: START_STATE[%0d] reads %h after a write of %h withdrawn before its handshakes", phase,
                     group, data, value));
    else if (data[10:0] != previous[10:0] && data[10:0] != value[10:0])
      fail($sformatf("%s: START_STATE[%0d] reads %h, neither %h nor %h", phase, group, data, previous, value));
    ref_start[group] = data[10:0];
  endtask

  // Read a root entry and assert the core reset a given number of cycles after
  // the address handshake. The cut read must answer SLVERR with data 0, or OKAY
  // with the entry. STAGE[0] holds the entry inverted and is read just before,
  // so that stale response data shows.
  task automatic probe_read(input int reset_delay, input string phase);
    logic [31:0] entry;
    logic [31:0] data;
    logic [1:0] response;
    bit cut;
    int value;

    value = random_below(256);
    entry = ref_root[value];
    write_register(stage_address(0), ~entry);
    hw_stage[0] = ~entry;
    check_register(stage_address(0), 32'hFFFF_FFFF, ~entry, "STAGE[0] before a cut read");
    fork
      axil_read(root_address(value), data, response, cut);
      begin
        do
          @(axil_edge);
        while (!sample_ar);
        wait_cycles(reset_delay);
        core_reset(16);
      end
    join
    if (cut)
      fail($sformatf("%s: read of ROOT[%0d] cut by a control reset", phase, value));
    else if (response == SLVERR && data != 0)
      fail($sformatf("%s: read of ROOT[%0d] answered SLVERR with data %h", phase, value, data));
    else if (response == OKAY && (data & 32'h1FFE) != (entry & 32'h1FFE))
      fail($sformatf("%s: read of ROOT[%0d] answered OKAY with %h, expected %h", phase, value, data, entry));
    else if (response != OKAY && response != SLVERR)
      fail($sformatf("%s: read of ROOT[%0d] answered %b", phase, value, response));
    $display("%s: reset %0d cycles after the handshake, response %b", phase, reset_delay, response);
  endtask

  // An access in the first ctrl_clk cycle after a reset ends. While the
  // core may still be in reset the write may be refused, but then it has no
  // effect; once the core has left reset it must be answered OKAY.
  task automatic first_access(input int group, input bit core_out, input string phase);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit cut;

    previous = 32'(ref_start[group]);
    value = 32'(random32() & 32'h7FF);
    axil_write(START_BASE + 16'(4 * group), value, 4'hF, response, cut);
    if (cut || (response != OKAY && response != SLVERR) || (core_out && response != OKAY))
      fail($sformatf("%s: first write after the reset answered %b", phase, response));
    wait_cycles(40);
    @(posedge ctrl_clk);
    read_register(START_BASE + 16'(4 * group), data);
    if (response == OKAY && data[10:0] != value[10:0])
      fail($sformatf("%s: START_STATE[%0d] reads %h after the first write %h answered OKAY", phase, group, data,
                     value));
    if (response == SLVERR && data[10:0] != previous[10:0])
      fail($sformatf("%s: START_STATE[%0d] changed by a refused write", phase, group));
    ref_start[group] = data[10:0];
  endtask

  // Wait for the ctrl_clk edge right after rst_n or ctrl_rst_n next rises.
  task automatic wait_release(input bit control);
    if (control) begin
      wait (!ctrl_rst_n);
      wait (ctrl_rst_n);
    end else begin
      wait (!rst_n);
      wait (rst_n);
    end
    @(posedge ctrl_clk);
  endtask

  // flow sweep
  // s_axis_tready must stay low while the 256-cycle sweep runs after the core
  // leaves reset.
  always @(posedge clk)
    if (core_started && rst_n && clk_cycle <= core_release_cycle + 4 + 250 && s_axis_tready)
      fail("s_axis_tready high during the flow sweep");

  task automatic check_after_core_reset(input string phase);
    logic [31:0] data;

    @(posedge ctrl_clk);
    wait_cycles(20);
    @(posedge ctrl_clk);
    read_register(STATUS, data);
    if (clk_cycle < core_release_cycle + 200 && !data[1])
      fail($sformatf("%s: STATUS.sweep is 0 %0d cycles after the core reset", phase, clk_cycle - core_release_cycle));
    check_register(CTRL, 32'h1, 32'h0, {phase, ": CTRL after the core reset"});
    for (int part = 0; part < 4; part++)
      check_register(BYTES_BASE + 16'(4 * part), 32'hFFFF_FFFF, 32'h0, {phase, ": BYTES after the core reset"});
    check_register(PACKETS, 32'hFFFF_FFFF, 32'h0, {phase, ": PACKETS after the core reset"});
    check_register(MATCHES, 32'hFFFF_FFFF, 32'h0, {phase, ": MATCHES after the core reset"});
    wait_cycles(300);
    @(posedge ctrl_clk);
    check_register(STATUS, 32'h3, 32'h1, {phase, ": STATUS after the sweep"});
  endtask

  // register map
  task automatic check_register_map();
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] response;
    bit cut;
    logic [15:0] holes [6];

    $display("register map checks at cycle %0d", clk_cycle);

    // holes in the map
    holes[0] = 16'h000C;
    holes[1] = 16'h0030;
    holes[2] = 16'h003C;
    holes[3] = 16'h0080;
    holes[4] = 16'h1000;
    holes[5] = 16'h8000;
    foreach (holes[i]) begin
      read_expect(holes[i], data, DECERR);
      write_expect(holes[i], 32'h1, DECERR);
    end

    // partial strobes have no effect
    read_register(START_BASE + 16'(4 * 3), previous);
    axil_write(START_BASE + 16'(4 * 3), ~previous, 4'h3, response, cut);
    if (response != SLVERR)
      fail($sformatf("write with strobe 0011 answered %b", response));
    check_register(START_BASE + 16'(4 * 3), 32'h7FF, previous, "START_STATE after a partial strobe");
    axil_write(CTRL, 32'h1, 4'h1, response, cut);
    if (response != SLVERR)
      fail($sformatf("CTRL write with strobe 0001 answered %b", response));
    check_register(CTRL, 32'h1, 32'h0, "CTRL after a partial strobe");
    axil_write(stage_address(2), 32'h1234_5678, 4'hE, response, cut);
    if (response != SLVERR)
      fail($sformatf("STAGE write with strobe 1110 answered %b", response));

    // read-only counters ignore writes
    axil_write(PACKETS, 32'h55, 4'hF, response, cut);
    check_register(PACKETS, 32'hFFFF_FFFF, 32'(count_packets), "PACKETS after a write");
    axil_write(BYTES_BASE, 32'h55, 4'hF, response, cut);
    check_register(BYTES_BASE, 32'hFFFF_FFFF, 32'h0, "BYTES[0] after a write");

    // mask rows beyond the hash read 0 and ignore writes
    write_register(m0_address(12), 32'h7FFFF);
    check_register(m0_address(12), 32'hFFFF_FFFF, 32'h0, "M0[12]");
    write_register(m1_address(8), 32'h7FFFF);
    check_register(m1_address(8), 32'hFFFF_FFFF, 32'h0, "M1[8]");
    for (int j = 0; j < HASH0_W; j++)
      check_register(m0_address(j), 32'h7FFFF, 32'(ref_m0[j]), $sformatf("M0[%0d]", j));
    for (int j = 0; j < HASH1_W; j++)
      check_register(m1_address(j), 32'h7FFFF, 32'(ref_m1[j]), $sformatf("M1[%0d]", j));

    // back-to-back staging, stash and root read-back
    for (int slot = 0; slot < SLOTS; slot++) begin
      data = random32();
      write_register(stage_address(slot), data);
      hw_stage[slot] = data;
    end
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      check_register(stage_address(slot), 32'hFFFF_FFFF, hw_stage[slot], $sformatf("STAGE[%0d]", slot));
    for (int group = 0; group < GROUPS; group++)
      check_register(START_BASE + 16'(4 * group), 32'h7FF, 32'(ref_start[group]),
                     $sformatf("START_STATE[%0d]", group));

    // Give every free stash entry a distinct word with the valid bit clear, so
    // that a read of the wrong index shows and no lookup changes.
    for (int index = 0; index < STASH_ENTRIES; index++)
      if (!ref_stash[index][0]) begin
        ref_stash[index] = (random32() & 32'hFFFF_FFF0) | 32'(index << 1);
        write_register(stash_address(index), ref_stash[index]);
      end

    // stash, root and bucket read-back through every partition
    for (int part = 0; part < 4; part++) begin
      write_register(READ_SELECT, 32'(part));
      check_register(READ_SELECT, 32'h3, 32'(part), "READ_SELECT");
      for (int index = STASH_ENTRIES - 1; index >= 0; index--)
        check_register(stash_address(index), 32'hFFFF_FFFF, ref_stash[index],
                       $sformatf("partition %0d STASH[%0d]", part, index));
      for (int i = 0; i < 4; i++) begin
        int value;
        value = random_below(256);
        check_register(root_address(value), 32'h1FFE, ref_root[value], $sformatf("partition %0d ROOT[%0d]", part,
                                                                                  value));
      end
      for (int i = 0; i < 3; i++)
        check_bucket(random_below(2), random_below(2), random_below(256));
    end
    write_register(READ_SELECT, 32'h0);
  endtask

  // invisible table changes
  // A key is moved only when it stands once in the whole table, so every
  // lookup of it gives the same transition at every step of the move.
  function automatic int key_copies(input logic [18:0] key);
    int count;

    count = 0;
    for (int i = 0; i < TABLE_SLOTS; i++)
      if (ref_bucket[i][0] && ref_bucket[i][31:13] == key)
        count = count + 1;
    for (int i = 0; i < STASH_ENTRIES; i++)
      if (ref_stash[i][0] && ref_stash[i][31:13] == key)
        count = count + 1;
    return count;
  endfunction

  function automatic int free_slot(input int way, input int bank, input int row);
    for (int slot = 0; slot < SLOTS; slot++)
      if (!ref_bucket[slot_index(way, bank, row, slot)][0])
        return slot;
    return -1;
  endfunction

  int moves_done = 0;
  int stash_moves_done = 0;

  task automatic cuckoo_move();
    int index;
    int way;
    int bank;
    int row;
    int target_row;
    int target;
    logic [31:0] entry;
    logic [8:0] h0;
    logic [7:0] h1;

    for (int attempt = 0; attempt < 200; attempt++) begin
      index = random_below(TABLE_SLOTS);
      entry = ref_bucket[index];
      if (!entry[0] || entry[31:23] >= 11'(table_states) || key_copies(entry[31:13]) != 1)
        continue;
      way = index / (2 * 256 * SLOTS);
      bank = (index / (256 * SLOTS)) % 2;
      row = (index / SLOTS) % 256;
      h0 = hash0(entry[31:13]);
      h1 = hash1(entry[31:13]);
      target_row = way == 0 ? int'(h1) : int'(h0[7:0]);
      target = free_slot(1 - way, bank, target_row);
      if (target < 0)
        continue;

      // write the new bucket, then clear the old one
      ref_bucket[slot_index(1 - way, bank, target_row, target)] = entry;
      write_bucket(1 - way, bank, target_row);
      ref_bucket[index] = '0;
      write_bucket(way, bank, row);
      moves_done = moves_done + 1;
      return;
    end
  endtask

  task automatic stash_move();
    int index;
    int stash_index;
    logic [31:0] entry;

    stash_index = -1;
    for (int i = 0; i < STASH_ENTRIES; i++)
      if (!ref_stash[i][0])
        stash_index = i;
    if (stash_index < 0)
      return;
    for (int attempt = 0; attempt < 200; attempt++) begin
      index = random_below(TABLE_SLOTS);
      entry = ref_bucket[index];
      if (!entry[0] || entry[31:23] >= 11'(table_states) || key_copies(entry[31:13]) != 1)
        continue;

      // copy into the stash, clear the bucket, then move it back
      ref_stash[stash_index] = entry;
      write_register(stash_address(stash_index), entry);
      ref_bucket[index] = '0;
      write_bucket(index / (2 * 256 * SLOTS), (index / (256 * SLOTS)) % 2, (index / SLOTS) % 256);
      wait_cycles(random_below(200));
      ref_bucket[index] = entry;
      write_bucket(index / (2 * 256 * SLOTS), (index / (256 * SLOTS)) % 2, (index / SLOTS) % 256);
      ref_stash[stash_index] = '0;
      write_register(stash_address(stash_index), 32'h0);
      stash_moves_done = stash_moves_done + 1;
      return;
    end
  endtask

  // Rewrite a root entry with new values in the bits that the root ignores.
  task automatic root_rewrite();
    int value;
    logic [31:0] entry;

    value = random_below(256);
    entry = ref_root[value];
    entry[31:13] = 19'(random32());
    entry[0] = ~entry[0];
    write_register(root_address(value), entry);
    ref_root[value] = entry;
    check_register(root_address(value), 32'h1FFE, entry, "ROOT after a rewrite");
  endtask

  bit updates_running = 1'b0;

  task automatic update_loop();
    int choice;

    while (updates_running) begin
      choice = random_below(10);
      if (choice < 4)
        cuckoo_move();
      else if (choice < 6)
        stash_move();
      else if (choice < 8)
        root_rewrite();
      else
        check_bucket(random_below(2), random_below(2), random_below(256));
    end
  endtask

  // malformed inputs
  task automatic queue_malformed();
    logic [7:0] payload [$];
    logic [11:0] flow;

    flow = flow_pool[random_below(flow_pool.size())];
    for (int i = 0; i < 80; i++)
      payload.push_back(alphabet[random_below(alphabet.size())]);

    // holes in the last beat
    void'(new_packet(flow, 4'(random32()), 1'b1, payload, 32'h0000_5F0F, -1));

    // holes in a middle beat
    void'(new_packet(flow, 4'(random32()), 1'b0, payload, 32'hFFFF_FFFF, 1));

    // zero tkeep on the last beat of three
    void'(new_packet(flow, 4'(random32()), 1'b0, payload, 32'h0, -1));

    // a packet of no bytes
    payload.delete();
    void'(new_packet(flow, 4'(random32()), 1'b0, payload, 32'h0, -1));

    // 2,048 bytes, 2,049 bytes and beyond
    for (int length = 2048; length <= 2049; length++) begin
      payload.delete();
      for (int i = 0; i < length; i++)
        payload.push_back(alphabet[random_below(alphabet.size())]);
      void'(new_packet(flow_pool[random_below(flow_pool.size())], 4'(random32()), 1'b1, payload, 32'hFFFF_FFFF, -1));
    end
    payload.delete();
    for (int i = 0; i < 2300; i++)
      payload.push_back(i == 2047 ? MARKER : alphabet[random_below(alphabet.size())]);
    void'(new_packet(flow_pool[random_below(flow_pool.size())], 4'(random32()), 1'b0, payload, 32'hFFFF_FFFF, -1));
    tx_limit = packet_count;
  endtask

  // oversize packets with a malformed tkeep
  // Each counts once in OVERSIZE and once in MALFORMED, whether the bad tkeep
  // is on a scanned beat, on a discarded beat or in the discarded last beat. A
  // 2,048-byte packet with the same bad beat counts in MALFORMED only.
  task automatic oversize_tkeep();
    logic [7:0] data [$];
    logic [31:0] keeps [$];
    int gaps [$];
    logic [31:0] oversize_before;
    logic [31:0] malformed_before;
    logic [31:0] oversize_after;
    logic [31:0] malformed_after;
    logic [31:0] bad_keep;
    logic [31:0] last_keep;
    int bytes;
    int beats;
    int bad_beat;
    int packet;
    int oversize_step;
    string where;

    for (int round = 0; round < 4; round++) begin
      bytes = round == 3 ? MAX_PACKET_BYTES : 2200;
      bad_beat = round == 1 ? 66 : round == 2 ? -1 : 4;
      bad_keep = round == 1 ? random32() & ~(32'h1 << random_below(32)) : 32'h584E_35C0;
      last_keep = round == 2 ? 32'h00F0_FFFF : round == 3 ? 32'hFFFF_FFFF : 32'h00FF_FFFF;
      oversize_step = round == 3 ? 0 : 1;
      where = $sformatf("tkeep %h on beat %0d", bad_keep, bad_beat);
      if (round == 1)
        where = {where, ", discarded"};
      else if (round == 2)
        where = $sformatf("tkeep %h on the discarded last beat", last_keep);

      // build the packet
      beats = (bytes + 31) / 32;
      data.delete();
      keeps.delete();
      gaps.delete();
      for (int i = 0; i < beats * 32; i++)
        data.push_back(alphabet[random_below(alphabet.size())]);
      for (int beat = 0; beat < beats; beat++) begin
        keeps.push_back(beat == bad_beat ? bad_keep : beat == beats - 1 ? last_keep : 32'hFFFF_FFFF);
        gaps.push_back(0);
      end

      // send it alone and compare the counters
      read_register(OVERSIZE, oversize_before);
      read_register(MALFORMED, malformed_before);
      packet = new_raw_packet(flow_pool[random_below(flow_pool.size())], 4'(random32()), 1'b1, data, keeps, gaps);
      tx_limit = packet_count;
      wait (pk_arrived[packet]);
      wait_cycles(100);
      @(posedge ctrl_clk);
      read_register(OVERSIZE, oversize_after);
      read_register(MALFORMED, malformed_after);
      if (oversize_after - oversize_before != 32'(oversize_step) || malformed_after - malformed_before != 32'h1)
        fail($sformatf("%0d-byte packet, %s: OVERSIZE rose by %0d and MALFORMED by %0d, expected %0d and 1", bytes,
                       where, oversize_after - oversize_before, malformed_after - malformed_before, oversize_step));
      else
        $display("%0d-byte packet, %s: OVERSIZE +%0d, MALFORMED +1", bytes, where, oversize_step);
    end
  endtask

  // withdrawn requests
  // A request is presented for one ctrl_clk edge at which its readies are low,
  // and a control reset asserted before the next edge takes its valids away,
  // as a master must in reset. Without a handshake nothing was transferred, so
  // the register or the staging registers must keep their old contents.
  localparam int WITHDRAWN_ROUNDS = 9;

  task automatic withdraw_request(input int kind, output bit built);
    logic [31:0] old_entries [SLOTS];
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] mask;
    logic [15:0] address;
    string name;
    bit touched;
    bit transferred;
    bit rose;
    bit kept;
    bit loaded;
    int way;
    int bank;
    int row;

    // prepare the access
    mask = 32'hFFFF_FFFF;
    if (kind == 0) begin
      address = stash_address(3);
      name = "STASH[3]";
      read_register(address, previous);
      value = previous ^ (random32() | 32'h1);
    end else if (kind == 1) begin
      address = START_BASE + 16'(4 * 3);
      name = "START_STATE[3]";
      mask = 32'h7FF;
      read_register(address, previous);
      value = (previous ^ 32'(1 + random_below(2047))) & mask;
    end else begin
      way = random_below(2);
      bank = random_below(2);
      row = random_below(256);
      address = bucket_address(way, bank, row);
      name = $sformatf("bucket %0d/%0d/%0d", way, bank, row);
      for (int i = 0; i < SLOTS; i++) begin
        old_entries[i] = ref_bucket[slot_index(way, bank, row, i)];
        write_register(stage_address(i), ~old_entries[i]);
      end
    end

    // present it for one edge, from an idle cycle or two
    repeat (1 + random_below(2))
      @(axil_edge);
    if (kind < 2) begin
      s_axil_awaddr <= address;
      s_axil_wdata <= value;
      s_axil_wstrb <= 4'hF;
      s_axil_awvalid <= 1'b1;
      s_axil_wvalid <= 1'b1;
    end else begin
      s_axil_araddr <= address;
      s_axil_arvalid <= 1'b1;
    end
    @(axil_edge);
    touched = kind < 2 ? sample_aw || sample_w : sample_ar;
    transferred = kind < 2 ? sample_aw && sample_w : sample_ar;
    built = !touched;

    // withdraw it with a control reset in the clk cycle before the next edge
    fork
      ctrl_reset(8);
      begin
        @(posedge clk);
        rose = kind < 2 ? s_axil_awready && s_axil_wready : s_axil_arready;
      end
    join
    @(posedge ctrl_clk);

    // check that nothing was transferred
    if (kind < 2) begin
      read_register(address, data);
      $display("withdrawn write of %h to %s: handshake %0d, readies up %0d before the reset, reads %h", value, name,
               touched, rose, data);
      if (!transferred && (data & mask) != (previous & mask))
        fail($sformatf("%s reads %h after a write of %h withdrawn in a control reset before any handshake, expected %h",
                       name, data, value, previous));
      else if ((data & mask) != (previous & mask) && (data & mask) != (value & mask))
        fail($sformatf("%s reads %h, neither %h nor %h", name, data, previous, value));
      if ((data & mask) != (previous & mask))
        write_register(address, previous);
    end else begin
      kept = 1'b1;
      loaded = 1'b1;
      for (int i = 0; i < SLOTS; i++) begin
        read_register(stage_address(i), data);
        hw_stage[i] = data;
        kept = kept && data == ~old_entries[i];
        loaded = loaded && data == old_entries[i];
      end
      $display("withdrawn read of %s: handshake %0d, ARREADY up %0d before the reset, STAGE kept %0d, loaded %0d",
               name, touched, rose, kept, loaded);
      if (!transferred && !kept)
        fail($sformatf("read of %s withdrawn in a control reset before its handshake loaded STAGE (STAGE[0] %h, expected %h)",
                       name, hw_stage[0], ~old_entries[0]));
      else if (!kept && !loaded)
        fail($sformatf("read of %s left STAGE neither old nor loaded", name));
    end
  endtask

  task automatic withdrawn_requests();
    int built;
    bit one_built;

    built = 0;
    for (int round = 0; round < WITHDRAWN_ROUNDS; round++) begin
      withdraw_request(round % 3, one_built);
      built = built + (one_built ? 1 : 0);
    end
    $display("withdrawn requests: %0d of %0d presented with the readies low, at cycle %0d", built, WITHDRAWN_ROUNDS,
             clk_cycle);
    if (built == 0)
      fail("bench: every withdrawn request met high readies at its first edge, so none was withdrawn before a handshake");
  endtask

  // a read among back-to-back writes
  // Writes to START_STATE[0] follow each other as soon as the block takes
  // them, with at most two outstanding and BREADY high, and a read of
  // START_STATE[1] is offered after the first few. The block must take the read
  // with at most one more write before it, and answer it with the right data.
  // The writes stop once more than STREAM_WRITE_LIMIT have passed the read,
  // so that a read that waits for them still ends.
  localparam int STREAM_WRITE_LIMIT = 40;

  task automatic read_among_writes(input int lead);
    logic [31:0] value;
    logic [31:0] read_data;
    logic [1:0] read_response;
    int accepted;
    int answered;
    int after_offer;
    int most_outstanding;
    bit writing;
    bit address_done;
    bit data_done;
    bit offered;
    bit read_taken;
    bit read_done;
    bit stopped;
    longint offer_cycle;

    accepted = 0;
    answered = 0;
    after_offer = 0;
    most_outstanding = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    offered = 1'b0;
    read_taken = 1'b0;
    read_done = 1'b0;
    stopped = 1'b0;
    read_data = '0;
    read_response = OKAY;
    offer_cycle = 0;

    // first write
    value = 32'(random32() & 32'h7FF);
    s_axil_bready <= 1'b1;
    s_axil_awaddr <= START_BASE;
    s_axil_wdata <= value;
    s_axil_wstrb <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    writing = 1'b1;

    forever begin
      @(axil_edge);

      // handshakes at this edge
      if (sample_aw) begin
        address_done = 1'b1;
        s_axil_awvalid <= 1'b0;
      end
      if (sample_w) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
      end
      if (sample_b) begin
        answered = answered + 1;
        if (sample_bresp != OKAY)
          fail($sformatf("write %0d to START_STATE[0] among the stream answered %b", answered, sample_bresp));
      end
      if (sample_ar) begin
        read_taken = 1'b1;
        s_axil_arvalid <= 1'b0;
        s_axil_rready <= 1'b1;
      end
      if (sample_r) begin
        read_done = 1'b1;
        read_data = sample_rdata;
        read_response = sample_rresp;
        s_axil_rready <= 1'b0;
      end
      if (writing && address_done && data_done) begin
        accepted = accepted + 1;
        writing = 1'b0;
        address_done = 1'b0;
        data_done = 1'b0;
        if (offered && !read_taken)
          after_offer = after_offer + 1;
      end
      if (accepted - answered > most_outstanding)
        most_outstanding = accepted - answered;
      if (read_done && !writing && answered == accepted)
        break;

      // offer the read after the lead writes
      if (!offered && accepted >= lead) begin
        s_axil_araddr <= START_BASE + 16'(4 * 1);
        s_axil_arvalid <= 1'b1;
        offered = 1'b1;
        offer_cycle = clk_cycle;
      end
      if (offered && !read_taken && after_offer > STREAM_WRITE_LIMIT)
        stopped = 1'b1;

      // next write, while the read is open
      if (!writing && !read_done && !stopped && accepted - answered < 2) begin
        value = 32'(random32() & 32'h7FF);
        s_axil_awaddr <= START_BASE;
        s_axil_wdata <= value;
        s_axil_awvalid <= 1'b1;
        s_axil_wvalid <= 1'b1;
        writing = 1'b1;
      end
    end
    s_axil_bready <= 1'b0;

    // judge the read
    $display("read among writes: offered after %0d writes at cycle %0d, %0d writes taken before it, %0d in all, at most %0d outstanding",
             lead, offer_cycle, after_offer, accepted, most_outstanding);
    if (after_offer > 1)
      fail($sformatf("read of START_STATE[1] offered at cycle %0d taken after %0d more writes (the stream stops after %0d), expected at most 1",
                     offer_cycle, after_offer, STREAM_WRITE_LIMIT + 1));
    if (read_response != OKAY || read_data[10:0] != ref_start[1])
      fail($sformatf("read of START_STATE[1] among writes answered %b with %h, expected OKAY with %h", read_response,
                     read_data, ref_start[1]));
    check_register(START_BASE, 32'h7FF, value, "START_STATE[0] after the write stream");
    write_register(START_BASE, 32'(ref_start[0]));
  endtask

  // runs

  task automatic run_stalls();
    random_table(48, 12, 60, 6);
    random_flows(40);
    load_table();
    enable();
    tx_gap_percent = 30;
    ready_percent = 55;
    send_random(350, 1, 400, 20);
    wait_cycles(3000);
    $display("m_axis_tready low for 1000 cycles from cycle %0d", clk_cycle);
    ready_low_cycles = 1000;
    wait_cycles(1000);
    wait_cycles(2000);
    ready_percent = 100;
    send_random(30, 1, 64, 20);
    ready_percent = 20;
    wait_drained("stalls");
    check_counters("stalls");
  endtask

  task automatic run_core_reset();
    logic [31:0] previous;
    logic [31:0] data;

    group_limit = 8;
    random_table(48, 12, 60, 6);
    random_flows(40);
    load_table();
    enable();

    // minimum reset in mid-traffic, at a random point of a table write
    send_random(200, 1, 300, 20);
    wait_cycles(1500 + random_below(1500));
    probe_bucket("core reset in a table write", 1, random_below(60));
    check_after_core_reset("core reset in a table write");

    // traffic again without reloading, after setting only CTRL.enable
    enable();
    wait_drained("after the first core reset");
    check_counters("after the first core reset");

    // reset at a random point of a register write, access right after it
    send_random(120, 1, 300, 20);
    wait_cycles(1000 + random_below(1000));
    for (int round = 0; round < 3; round++) begin
      probe_start(12 + round, 1, random_below(30), "core reset in a register write");
      fork
        core_reset(16);
        begin
          wait_release(1'b0);
          first_access(15, 1'b0, "first access after the core reset");
        end
      join
      check_after_core_reset("core reset before the first access");
      enable();
      send_random(40, 1, 300, 20);
      wait_cycles(800 + random_below(800));
    end

    // core reset at each point of a table read
    for (int delay = 0; delay < 5; delay++) begin
      probe_read(delay, "core reset in a table read");
      check_after_core_reset("core reset in a table read");
    end

    // accesses while the core is held in reset get SLVERR
    read_register(START_BASE + 16'(4 * 9), previous);
    fork
      core_reset(80);
      begin
        wait_cycles(12);
        @(posedge ctrl_clk);
        write_expect(START_BASE + 16'(4 * 9), ~previous, SLVERR);
        read_expect(START_BASE + 16'(4 * 9), data, SLVERR);
        if (data != 0)
          fail($sformatf("read during the core reset returned %h", data));
        read_expect(CTRL, data, SLVERR);
        write_expect(stage_address(1), 32'h1, SLVERR);
        write_expect(bucket_address(0, 0, 7), 32'h0, SLVERR);
        if (rst_n)
          fail("bench: the core reset ended before the accesses");
      end
    join
    check_after_core_reset("long core reset");
    check_register(START_BASE + 16'(4 * 9), 32'h7FF, previous, "START_STATE after a refused write");
    check_bucket(0, 0, 7);
    enable();
    tx_gap_percent = 10;
    send_random(150, 1, 400, 20);
    wait_drained("core reset");
    check_counters("core reset");
  endtask

  task automatic run_ctrl_reset();
    group_limit = 8;
    random_table(48, 12, 60, 6);
    random_flows(40);
    load_table();
    enable();
    send_random(250, 1, 400, 20);
    wait_cycles(800);
    for (int round = 0; round < 4; round++) begin
      probe_bucket("control reset in a table write", 2, random_below(24));
      probe_start(8 + random_below(8), 2, random_below(16), "control reset in a register write");
      fork
        ctrl_reset(8);
        begin
          wait_release(1'b1);
          first_access(8 + random_below(8), 1'b1, "first access after the control reset");
        end
      join
    end
    wait_drained("control reset");
    withdrawn_requests();
    check_counters("control reset");
  endtask

  task automatic run_both_reset();
    group_limit = 8;
    random_table(48, 12, 60, 6);
    random_flows(40);
    load_table();
    enable();
    for (int round = 0; round < 3; round++) begin
      send_random(120, 1, 300, 20);
      wait_cycles(1000 + random_below(1000));
      if (round == 0) begin
        probe_bucket("both resets in a table write", 3, random_below(40));
      end else begin
        fork
          both_reset();
          begin
            wait_release(1'b1);
            first_access(8 + random_below(8), 1'b0, "first access after both resets");
          end
        join
      end
      check_after_core_reset("both resets");
      enable();
    end
    send_random(100, 1, 300, 20);
    wait_drained("both resets");
    check_counters("both resets");
  endtask

  task automatic run_updates();
    random_table(48, 12, 55, 6);
    random_flows(48);
    load_table();
    check_register_map();
    for (int lead = 1; lead <= 4; lead++)
      read_among_writes(lead);
    enable();

    // table changes under traffic
    tx_gap_percent = 5;
    send_random(320, 16, 500, 30);
    updates_running = 1'b1;
    fork
      update_loop();
      begin
        wait_cycles(14000);
        updates_running = 1'b0;
      end
    join
    $display("%0d cuckoo moves and %0d stash moves under traffic", moves_done, stash_moves_done);
    queue_malformed();
    wait_drained("table updates");
    check_counters("table updates");
    oversize_tkeep();

    // counters over a window that starts on an odd cycle
    tx_odd_start = 1'b1;
    tx_gap_percent = 40;
    send_random(60, 1, 200, 100);
    wait_drained("counter window");
    check_counters("counter window");
  endtask

  task automatic run_hash();
    logic [7:0] payload [$];
    logic [31:0] data;
    logic [18:0] old_mask;
    int first;
    logic [31:0] packets_before;
    longint records_before;

    random_table(48, 12, 60, 6);
    random_flows(40);
    load_table();
    enable();
    send_random(150, 1, 300, 40);
    wait_drained("old hash");

    // masks are refused while enabled
    old_mask = ref_m0[2];
    write_expect(m0_address(2), 32'(~old_mask & 19'h7FFFF), SLVERR);
    check_register(m0_address(2), 32'h7FFFF, 32'(old_mask), "M0[2] after a refused write");

    // long packets that begin on the marker, so that their scan shows
    first = packet_count;
    for (int i = 0; i < 8; i++) begin
      payload.delete();
      payload.push_back(MARKER);
      for (int j = 1; j < 1400; j++)
        payload.push_back(alphabet[random_below(alphabet.size())]);
      void'(new_packet(flow_pool[i], 4'(i), 1'b1, payload, 32'hFFFF_FFFF, -1));
    end
    tx_limit = packet_count;
    while (pk_record_next[first + 7] == 0 || pk_record_next[first] == 0 || !pk_arrived[first + 7])
      wait_cycles(20);
    for (int i = 0; i < 8; i++)
      while (pk_record_next[first + i] == 0)
        wait_cycles(20);
    @(posedge ctrl_clk);
    write_register(CTRL, 32'h0);
    check_register(STATUS, 32'h1, 32'h0, "STATUS.idle while packets are scanned");
    write_expect(m1_address(3), 32'(~ref_m1[3] & 19'h7FFFF), SLVERR);
    check_register(m1_address(3), 32'h7FFFF, 32'(ref_m1[3]), "M1[3] after a write while busy");

    // wait for idle, then packets that must wait for the enable
    do begin
      wait_ctrl_cycles(100);
      read_register(STATUS, data);
    end while (!data[0]);
    wait_drained("before the hash change");
    hold_eval = 1'b1;
    read_register(PACKETS, packets_before);
    records_before = count_records;
    send_random(12, 1, 200, 50);
    wait_cycles(3000);
    if (count_records != records_before)
      fail("records while CTRL.enable is 0");
    check_register(PACKETS, 32'hFFFF_FFFF, packets_before, "PACKETS while CTRL.enable is 0");
    check_register(STATUS, 32'h1, 32'h1, "STATUS.idle with packets waiting for the enable");

    // new masks and buckets
    random_masks();
    load_masks();
    for (int j = 0; j < HASH0_W; j++)
      check_register(m0_address(j), 32'h7FFFF, 32'(ref_m0[j]), $sformatf("new M0[%0d]", j));
    for (int j = 0; j < HASH1_W; j++)
      check_register(m1_address(j), 32'h7FFFF, 32'(ref_m1[j]), $sformatf("new M1[%0d]", j));
    place_entries();
    for (int index = 0; index < STASH_ENTRIES; index++)
      write_register(stash_address(index), ref_stash[index]);
    for (int way = 0; way < 2; way++)
      for (int bank = 0; bank < 2; bank++)
        for (int row = 0; row < 256; row++)
          write_bucket(way, bank, row);
    release_eval();
    enable();
    send_random(200, 1, 400, 20);
    wait_drained("new hash");
    check_counters("new hash");
  endtask

  // A third packet of a flow must not overtake the second: A1 is long, A2
  // waits behind it, and A3 arrives around the time A1 finishes.
  task automatic run_order();
    logic [7:0] payload [$];
    int first [16];
    int third_sent [16];
    longint due [16];
    int sent;

    random_table(48, 12, 70, 5);
    random_flows(16);
    load_table();
    enable();
    for (int flow = 0; flow < 16; flow++) begin
      payload.delete();
      for (int i = 0; i < 900 + random_below(600); i++)
        payload.push_back(alphabet[random_below(alphabet.size())]);
      payload[payload.size() - 1] = MARKER;
      first[flow] = new_packet(flow_pool[flow], 4'(flow), 1'b1, payload, 32'hFFFF_FFFF, -1);
      payload.delete();
      for (int i = 0; i < 40 + random_below(300); i++)
        payload.push_back(alphabet[random_below(alphabet.size())]);
      void'(new_packet(flow_pool[flow], 4'(flow), 1'b0, payload, 32'hFFFF_FFFF, -1));
      third_sent[flow] = 0;
      due[flow] = -1;
    end
    tx_limit = packet_count;

    // third packets: some early, the rest just after A1's last record
    sent = 0;
    while (sent < 16) begin
      @(posedge clk);
      for (int flow = 0; flow < 16; flow++) begin
        if (third_sent[flow] != 0)
          continue;
        if (due[flow] < 0 && (flow % 4 == 0 || packet_done(first[flow])))
          due[flow] = clk_cycle + (flow % 4 == 0 ? 200 + 100 * flow : random_below(40));
        if (due[flow] >= 0 && clk_cycle >= due[flow]) begin
          payload.delete();
          for (int i = 0; i < 20 + random_below(200); i++)
            payload.push_back(alphabet[random_below(alphabet.size())]);
          void'(new_packet(flow_pool[flow], 4'(flow), 1'b0, payload, 32'hFFFF_FFFF, -1));
          tx_limit = packet_count;
          third_sent[flow] = 1;
          sent = sent + 1;
        end
      end
    end
    send_random(100, 1, 300, 20);
    wait_drained("order");
    check_counters("order");

    // every context of every lane busy
    send_crowd(100, 120);
    wait_drained("crowd");
    check_counters("crowd");

    run_issue_order();
  endtask

  // issue order
  // Tracer packets start in a state that no table entry holds and scan bytes
  // whose root entries accept and lead back to that state. They are 16 bytes
  // long, so each needs only its first window half and never waits for a refill.
  localparam logic [10:0] TRACER_STATE = 11'd2000;
  localparam int TRACER_GROUP = 15;

  task automatic send_tracers(input int count, input logic [7:0] values [$], input int first_flow);
    logic [7:0] payload [$];
    int packet;

    for (int i = 0; i < count; i++) begin
      payload.delete();
      for (int j = 0; j < 16; j++)
        payload.push_back(values[random_below(values.size())]);
      packet = new_packet(12'(first_flow + i), 4'(TRACER_GROUP), 1'b1, payload, 32'hFFFF_FFFF, -1);
      pk_tracer[packet] = 1'b1;
    end
    tx_limit = packet_count;
  endtask

  task automatic run_issue_order();
    logic [7:0] bank_values [2][$];
    logic [7:0] both_banks [$];
    logic [8:0] h0;
    bit fresh;

    // pick four bytes of each bank outside the alphabet
    for (int value = 0; value < 256; value++) begin
      fresh = 8'(value) != MARKER && key_copies({TRACER_STATE, 8'(value)}) == 0;
      foreach (alphabet[i])
        if (alphabet[i] == 8'(value))
          fresh = 1'b0;
      h0 = hash0({TRACER_STATE, 8'(value)});
      if (fresh && bank_values[h0[8]].size() < 4)
        bank_values[h0[8]].push_back(8'(value));
    end
    if (bank_values[0].size() < 4 || bank_values[1].size() < 4) begin
      fail("bench: too few tracer bytes in one bank");
      return;
    end

    // point their root entries back at the state, accepting
    for (int bank = 0; bank < 2; bank++)
      foreach (bank_values[bank][i]) begin
        ref_root[bank_values[bank][i]] = {19'h0, TRACER_STATE, 1'b1, 1'b1};
        write_register(root_address(bank_values[bank][i]), ref_root[bank_values[bank][i]]);
        both_banks.push_back(bank_values[bank][i]);
      end

    // start the tracer group in its state
    ref_start[TRACER_GROUP] = TRACER_STATE;
    write_register(START_BASE + 16'(4 * TRACER_GROUP), 32'(TRACER_STATE));
    $display("issue order: tracer bytes %p at cycle %0d", both_banks, clk_cycle);

    // send both banks, then one bank, where only lane priority decides
    send_tracers(160, both_banks, 3200);
    wait_drained("issue order in both banks");
    send_tracers(64, bank_values[0], 3600);
    wait_drained("issue order in one bank");
    issue_flush();
    $display("issue order: %0d lookups checked, longest run of one lane %0d", issue_lookups, issue_longest_run);
    check_counters("issue order");
  endtask

  // workload and directed cases
  `include "firefinch_dfa_tb_cases.svh"

  // reset sweep
  // Each access is repeated with a minimum-length reset asserted in one clk
  // cycle after another, from six cycles before the request is presented to
  // the cycle that takes its response. A domain enters reset three of its edges
  // after the assertion, so the reset takes hold at every step of the crossing
  // to clk and back to ctrl_clk. Every kind is held to one rule: OKAY with the
  // whole effect, SLVERR with no effect, and no effect from a request that a
  // control reset withdrew before its handshakes.
  localparam int SWEEP_GROUP = 13;
  localparam int SWEEP_LEAD = 6;
  localparam int NO_RESET = -1000;
  localparam int SWEEP_KINDS = 8;
  localparam int SWEEP_MASK_WRITE = 6;

  string sweep_names [SWEEP_KINDS] = '{"register write", "bucket write", "table read", "register read",
                                       "stash write", "root write", "mask write", "bucket read"};

  task automatic sweep_reset(input bit control);
    if (control)
      ctrl_reset(8);
    else
      core_reset(16);
  endtask

  // Issue one access of the given kind, with a reset the given number of clk
  // cycles after the request is presented, and check its outcome. A mask write
  // goes to the given row, counted through M0 and then M1, or to a random row.
  task automatic sweep_access(input int kind, input bit control, input int delay, input int mask_row,
                              output longint length, output logic [1:0] response, output bit cut,
                              output bit transferred);
    logic [31:0] old_entries [SLOTS];
    logic [31:0] new_entries [SLOTS];
    logic [31:0] stage [SLOTS];
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [15:0] address;
    longint start;
    int row;
    int slot;
    int index;
    int bank;
    bit way;
    bit loaded;
    bit kept;
    string when;
    string name;

    // prepare the access
    when = delay == NO_RESET ? "without a reset" : $sformatf("with a reset %0d cycles in", delay);
    row = random_below(256);
    address = START_BASE + 16'(4 * SWEEP_GROUP);
    name = $sformatf("START_STATE[%0d]", SWEEP_GROUP);
    mask = 32'h7FF;
    previous = 32'(ref_start[SWEEP_GROUP]);
    value = 32'(random32() & 32'h7FF);
    expected = previous;
    case (kind)
      1: begin
        do begin
          row = random_below(256);
          slot = free_slot(1, 1, row);
        end while (slot < 0);
        for (int i = 0; i < SLOTS; i++) begin
          old_entries[i] = ref_bucket[slot_index(1, 1, row, i)];
          new_entries[i] = old_entries[i];
        end
        new_entries[slot] = probe_entry();
        for (int i = 0; i < SLOTS; i++) begin
          write_register(stage_address(i), new_entries[i]);
          hw_stage[i] = new_entries[i];
        end
        address = bucket_address(1, 1, row);
      end
      2: begin
        expected = ref_root[row];
        write_register(stage_address(0), ~expected);
        hw_stage[0] = ~expected;
        address = root_address(row);
      end
      4: begin
        index = random_below(STASH_ENTRIES);
        address = stash_address(index);
        name = $sformatf("STASH[%0d]", index);
        mask = 32'hFFFF_FFFF;
        previous = ref_stash[index];
        value = previous ^ (random32() | 32'h1);
      end
      5: begin
        address = root_address(row);
        name = $sformatf("ROOT[%0d]", row);
        mask = 32'h1FFE;
        previous = ref_root[row];
        value = random32();
        value[12:1] = previous[12:1] ^ 12'(1 + random_below(4095));
      end
      SWEEP_MASK_WRITE: begin
        way = 1'(random32());
        index = random_below(way ? HASH1_W : HASH0_W);
        if (mask_row >= 0) begin
          way = mask_row >= HASH0_W;
          index = way ? mask_row - HASH0_W : mask_row;
        end
        address = way ? m1_address(index) : m0_address(index);
        name = $sformatf("M%0d[%0d]", way, index);
        mask = 32'h7FFFF;
        previous = 32'(way ? ref_m1[index] : ref_m0[index]);
        value = previous ^ 32'(1 + random_below(19'h7FFFF));
      end
      7: begin
        way = 1'(random32());
        bank = random_below(2);
        for (int i = 0; i < SLOTS; i++) begin
          old_entries[i] = ref_bucket[slot_index(way, bank, row, i)];
          write_register(stage_address(i), ~old_entries[i]);
          hw_stage[i] = ~old_entries[i];
        end
        address = bucket_address(way, bank, row);
        name = $sformatf("%0d/%0d/%0d", way, bank, row);
      end
      default: ;
    endcase

    // run it against the reset
    @(posedge ctrl_clk);
    start = clk_cycle + SWEEP_LEAD;
    fork
      begin
        wait_cycles(SWEEP_LEAD);
        if (kind == 2 || kind == 3 || kind == 7)
          axil_read(address, data, response, cut);
        else
          axil_write(address, kind == 1 ? 32'h0 : value, 4'hF, response, cut);
        transferred = axil_transferred;
      end
      if (delay != NO_RESET) begin
        wait_cycles(SWEEP_LEAD + delay);
        sweep_reset(control);
      end
    join
    length = response_cycle - start;
    if (delay != NO_RESET && !control) begin
      wait (rst_n);
      wait_cycles(40);
    end
    @(posedge ctrl_clk);

    // judge the response
    if (!cut && response != OKAY && response != SLVERR)
      fail($sformatf("%s: answered %b %s", sweep_names[kind], response, when));
    if (!cut && (kind == 2 || kind == 3) && response == OKAY && (data & 32'h1FFE) != (expected & 32'h1FFE))
      fail($sformatf("%s of %h answered OKAY with %h, expected %h, %s", sweep_names[kind], address,
                     data, expected, when));
    if (!cut && kind == 7 && response == OKAY && data != old_entries[0])
      fail($sformatf("%s of %h answered OKAY with %h, expected %h, %s", sweep_names[kind], address,
                     data, old_entries[0], when));
    if (!cut && (kind == 2 || kind == 3 || kind == 7) && response == SLVERR && data != 0)
      fail($sformatf("%s of %h answered SLVERR with data %h, %s", sweep_names[kind], address, data, when));

    // check the effect with fresh accesses
    case (kind)
      0, 4, 5, SWEEP_MASK_WRITE: begin
        read_register(address, data);
        if (!cut && response == OKAY && (data & mask) != (value & mask))
          fail($sformatf("%s reads %h after a write of %h answered OKAY, %s", name, data, value, when));
        else if (!cut && response != OKAY && (data & mask) != (previous & mask))
          fail($sformatf("%s reads %h after a write of %h answered %b, %s", name, data, value, response, when));
        else if (cut && !transferred && (data & mask) != (previous & mask))
          fail($sformatf("%s reads %h after a write of %h withdrawn before its handshakes, %s", name, data, value,
                         when));
        else if ((data & mask) != (previous & mask) && (data & mask) != (value & mask))
          fail($sformatf("%s reads %h, neither %h nor %h, %s", name, data, previous, value, when));

        // restore the table, or follow the start state
        if (kind == 0)
          ref_start[SWEEP_GROUP] = data[10:0];
        else if ((data & mask) != (previous & mask))
          write_register(address, previous);
      end
      1: settle_bucket(1, 1, row, old_entries, new_entries, !cut && response == OKAY,
                       (!cut && response == OKAY) || (cut && transferred), {"bucket write ", when});
      7: begin
        loaded = 1'b1;
        kept = 1'b1;
        for (int i = 0; i < SLOTS; i++) begin
          read_register(stage_address(i), stage[i]);
          hw_stage[i] = stage[i];
          loaded = loaded && stage[i] == old_entries[i];
          kept = kept && stage[i] == ~old_entries[i];
        end
        if (!cut && response == OKAY && !loaded)
          fail($sformatf("bucket read of %s answered OKAY, but STAGE holds %h %h %h %h, not the bucket, %s", name,
                         stage[0], stage[1], stage[2], stage[3], when));
        else if (!cut && response != OKAY && !kept)
          fail($sformatf("bucket read of %s answered %b, but STAGE changed from %h %h %h %h to %h %h %h %h, %s", name,
                         response, ~old_entries[0], ~old_entries[1], ~old_entries[2], ~old_entries[3], stage[0],
                         stage[1], stage[2], stage[3], when));
        else if (cut && !transferred && !kept)
          fail($sformatf("bucket read of %s withdrawn before its handshake, but STAGE changed to %h %h %h %h, %s", name,
                         stage[0], stage[1], stage[2], stage[3], when));
        else if (!loaded && !kept)
          fail($sformatf("bucket read of %s left STAGE at %h %h %h %h, neither old nor the bucket, %s", name, stage[0],
                         stage[1], stage[2], stage[3], when));
      end
      default: begin
        if (kind == 3)
          expected = previous;
        check_register(address, kind == 2 ? 32'h1FFE : 32'h7FF, expected,
                       $sformatf("%s %s", sweep_names[kind], when));
      end
    endcase
  endtask

  task automatic sweep_transfer(input int kind, input bit control);
    longint length;
    longint ignored;
    logic [1:0] response;
    logic [31:0] data;
    bit cut;
    bit transferred;
    int answers [4];
    int refused [$];

    // masks are written only while idle with CTRL.enable 0
    if (kind == SWEEP_MASK_WRITE) begin
      write_register(CTRL, 32'h0);
      do
        read_register(STATUS, data);
      while (!data[0]);
    end

    sweep_access(kind, control, NO_RESET, -1, length, response, cut, transferred);
    if (cut || response != OKAY)
      fail($sformatf("%s without a reset answered %b", sweep_names[kind], response));
    answers = '{0, 0, 0, 0};
    for (int delay = -SWEEP_LEAD; delay <= length; delay++) begin
      sweep_access(kind, control, delay, -1, ignored, response, cut, transferred);
      answers[cut ? (transferred ? 2 : 3) : response == OKAY ? 0 : 1] += 1;
      if (!cut && response == SLVERR)
        refused.push_back(delay);
    end
    $display("%s reset in %0d cycles around the %0d of a %s: %0d OKAY, %0d SLVERR, %0d cut, %0d withdrawn, at cycle %0d",
             control ? "control" : "core", length + 1 + SWEEP_LEAD, length + 1, sweep_names[kind], answers[0],
             answers[1], answers[2], answers[3], clk_cycle);

    // repeat the refused core resets on every mask row
    // Each row has a load enable of its own, so a refused write is tried on
    // all of them. The delays that were answered OKAY are not repeated.
    if (kind == SWEEP_MASK_WRITE && !control) begin
      if (refused.size() == 0)
        fail("mask write: no core reset in the sweep was answered SLVERR");
      for (int row = 0; row < HASH0_W + HASH1_W; row++)
        foreach (refused[i])
          sweep_access(kind, control, refused[i], row, ignored, response, cut, transferred);
      $display("core reset at the %0d refused steps of a mask write repeated on %0d rows, at cycle %0d",
               refused.size(), HASH0_W + HASH1_W, clk_cycle);
    end
  endtask

  task automatic run_reset_sweep();
    group_limit = 8;
    random_table(48, 12, 60, 6);
    random_flows(40);
    load_table();
    enable();
    send_random(60, 1, 300, 30);
    wait_drained("after the minimum-length power-up");
    check_counters("after the minimum-length power-up");

    for (int control = 0; control < 2; control++)
      for (int kind = 0; kind < SWEEP_KINDS; kind++)
        sweep_transfer(kind, 1'(control));
    check_after_core_reset("reset sweep");

    enable();
    send_random(60, 1, 300, 30);
    wait_drained("after the reset sweep");
    check_counters("after the reset sweep");
  endtask

  // refill under ingress writes
  // The target, context 4 of lane 1 in partition 2, reads window half 1 61 cycles
  // after asking for its refill, and a refill read waits while ingress writes its
  // buffer macro. A stalled crowd frees one macro 0 line per packet on reaching
  // offset 31, and a burst into those lines as the target asks holds the refill
  // past that read. The fillers' marker records hold the target back until the
  // crowd has freed those lines. The timings below hold for seed 1 only. Once the
  // target's records are in, a core reset drops the long packets queued behind its
  // flow.
  localparam int HOLD_CROWD_BYTES = 96;
  localparam int HOLD_FILLER_BYTES = 31;
  localparam int HOLD_FILLER_MARKERS = 3;
  localparam int HOLD_FIRST_GAP = 40;
  localparam int HOLD_SHORT_GAP = 5;
  localparam int HOLD_SWEEPERS = 6;
  localparam int HOLD_LAST_SWEEPER_BYTES = 1792;
  localparam int HOLD_BURST_DELAY = 646;
  localparam int HOLD_TARGET_CYCLES = 2000;
  localparam int HOLD_AFTER_PACKETS = 20;

  int hold_flow = 1000;
  int hold_first_gap = 0;
  int hold_beat_gap = 0;

  // Store a packet whose beats wait the current gaps.
  function automatic int hold_store(input logic [7:0] payload [$], input logic [11:0] flow, input logic [3:0] group);
    logic [7:0] data [$];
    logic [31:0] keeps [$];
    int gaps [$];
    int beats;

    beats = (payload.size() + 31) / 32;
    for (int i = 0; i < beats * 32; i++)
      data.push_back(i < payload.size() ? payload[i] : 8'(random32()));
    for (int beat = 0; beat < beats; beat++) begin
      keeps.push_back(32'hFFFF_FFFF);
      gaps.push_back(beat == 0 ? hold_first_gap : hold_beat_gap);
    end
    if (payload.size() % 32 != 0)
      keeps[beats - 1] = (32'h1 << (payload.size() % 32)) - 1;
    return new_raw_packet(flow, group, 1'b1, data, keeps, gaps);
  endfunction

  // Store a packet of one byte value or of the alphabet, with a flow of its own.
  function automatic int hold_fresh(input int length, input logic [7:0] value, input bit use_alphabet);
    logic [7:0] payload [$];

    for (int i = 0; i < length; i++)
      payload.push_back(use_alphabet ? alphabet[random_below(alphabet.size())] : value);
    hold_flow = hold_flow + 1;
    return hold_store(payload, 12'(hold_flow), 4'(hold_flow));
  endfunction

  task automatic run_refill();
    logic [7:0] payload [$];
    int target;
    int lane;
    int lane_contexts [8];
    int context_index;
    int fillers [$];
    longint start;

    // accept the marker only
    random_table(48, 12, 60, 0);
    for (int i = 0; i < 256; i++)
      if (8'(i) != MARKER)
        ref_root[i][1] = 1'b0;
    random_flows(40);
    load_table();
    enable();

    // stall every partition on a full match stream
    ready_low_cycles = 1000000;
    $display("refill: marker packets from cycle %0d", clk_cycle);
    for (int i = 0; i < 8; i++)
      void'(hold_fresh(i == 5 ? 1 : i == 4 ? 41 : 40, MARKER, 1'b0));
    tx_limit = packet_count;
    wait_cycles(600);

    // place the crowd, fillers and target
    // One beat every other cycle and a pause before each packet give a crowd packet
    // a recycled line, then two fresh ones, the second in macro 0. The one-byte
    // packet has left lane 1 of partition 2, so the first packet lands there. The
    // lanes then tie, and a tie goes to the lane after the one last sent to, so the
    // rest take the lanes in turn until they and the seven stalled marker packets
    // fill every context. Short pauses before the target, the fillers after it and
    // the first packet of lane 1 of partition 3 keep the second line of all but one
    // crowd packet in macro 0.
    $display("refill: crowd from cycle %0d", clk_cycle);
    hold_beat_gap = 1;
    target = -1;
    for (int l = 0; l < 8; l++)
      lane_contexts[l] = l == 5 ? 0 : 1;
    lane = 5;
    for (int slot = 0; slot < 8 * CONTEXTS_PER_LANE - 7; slot++) begin
      context_index = lane_contexts[lane];
      if ((lane == 5 && context_index >= 4) || (lane == 7 && context_index == 1))
        hold_first_gap = HOLD_SHORT_GAP;
      else
        hold_first_gap = HOLD_FIRST_GAP;
      if (lane == 5 && context_index == 4) begin
        payload.delete();
        for (int i = 0; i < 96; i++)
          payload.push_back(i >= 48 && i < 56 ? MARKER : alphabet[random_below(alphabet.size())]);
        hold_flow = hold_flow + 1;
        target = hold_store(payload, 12'(hold_flow), 4'(3));
      end else if (lane == 5) begin
        payload.delete();
        for (int i = 0; i < HOLD_FILLER_BYTES; i++)
          payload.push_back(i < HOLD_FILLER_MARKERS ? MARKER : alphabet[random_below(alphabet.size())]);
        hold_flow = hold_flow + 1;
        fillers.push_back(hold_store(payload, 12'(hold_flow), 4'(hold_flow)));
      end else if (lane == 6) begin
        void'(hold_fresh(1, 8'h00, 1'b1));
      end else begin
        void'(hold_fresh(HOLD_CROWD_BYTES, 8'h00, 1'b1));
      end
      lane_contexts[lane] = context_index + 1;
      lane = (lane + 1) % 8;
    end
    tx_limit = packet_count;
    while (tx_next < tx_limit)
      wait_cycles(10);
    wait_cycles(100);

    // fill the free lines behind the target's flow
    $display("refill: %0d fillers and the target placed, lines filled from cycle %0d", fillers.size(), clk_cycle);
    hold_first_gap = 0;
    hold_beat_gap = 0;
    for (int i = 0; i < HOLD_SWEEPERS; i++) begin
      payload.delete();
      for (int j = 0; j < (i == HOLD_SWEEPERS - 1 ? HOLD_LAST_SWEEPER_BYTES : MAX_PACKET_BYTES); j++)
        payload.push_back(alphabet[random_below(alphabet.size())]);
      void'(hold_store(payload, pk_flow[target], 4'(1)));
    end
    tx_limit = packet_count;
    wait_cycles(400);
    if (tx_next < tx_limit)
      fail("refill: the buffer did not take every packet before the release");

    // release the stream, then burst into macro 0
    $display("refill: m_axis_tready released at cycle %0d", clk_cycle);
    ready_low_cycles = 0;
    wait_cycles(HOLD_BURST_DELAY);
    $display("refill: burst from cycle %0d", clk_cycle);
    for (int i = 0; i < 2; i++)
      void'(hold_fresh(MAX_PACKET_BYTES, 8'h00, 1'b1));
    tx_limit = packet_count;

    // wait for the target's records and the burst
    start = clk_cycle;
    while (!(packet_done(target) && tx_next == tx_limit) && clk_cycle - start < HOLD_TARGET_CYCLES)
      @(posedge clk);
    if (!packet_done(target))
      fail($sformatf("refill: the target gave %0d of its %0d records in %0d cycles after the burst",
                     pk_record_next[target], pk_record_count[target], HOLD_TARGET_CYCLES));
    else if (tx_next < tx_limit)
      fail($sformatf("refill: the burst was not taken in %0d cycles", HOLD_TARGET_CYCLES));
    else
      $display("refill: the target's %0d records and the burst taken by cycle %0d", pk_record_count[target],
               clk_cycle);
    if (pk_partition[target] != 2 || pk_lane[target] != 1)
      fail($sformatf("refill: the target ran in partition %0d lane %0d, not in lane 1 of partition 2",
                     pk_partition[target], pk_lane[target]));
    foreach (fillers[i])
      if (pk_partition[fillers[i]] != 2 || pk_lane[fillers[i]] != 1)
        fail($sformatf("refill: filler %0d ran in partition %0d lane %0d, not in lane 1 of partition 2", i,
                       pk_partition[fillers[i]], pk_lane[fillers[i]]));

    // drop the sweepers with a minimum core reset
    // Every packet still open is cut and owes only a prefix of its records.
    core_reset(16);
    check_after_core_reset("refill");

    // scan again after the reset
    enable();
    send_random(HOLD_AFTER_PACKETS, 1, 300, 30);
    wait_drained("after the refill reset");
    check_counters("after the refill reset");
  endtask
