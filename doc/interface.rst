firefinch-dfa interface
=======================

firefinch-dfa scans packet payload against a sparse DFA. You write the packets
of many flows on a 256-bit AXI4-Stream, and the block returns one 64-bit
record on a second AXI4-Stream for every accepting transition. The DFA is held
in a two-way cuckoo hash table, a stash and a root table, which you load over
AXI4-Lite. This document gives everything that is visible at the ports and
registers of the top (``firefinch_dfa``) and of the hardened partition
(``lookup_partition``). The sizes are those of the package ``firefinch_pkg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk``
     - core clock, 1,111 ps (900 MHz)
   * - ``ctrl_clk``
     - control clock, 2,222 ps. It is divided from ``clk`` outside the block,
       and its rising edges coincide with every other rising edge of ``clk``.
   * - ``rst_n``
     - core reset, active low, asserted at any time, held for at least 16
       ``clk`` cycles
   * - ``ctrl_rst_n``
     - control reset, active low, asserted at any time, held for at least 8
       ``ctrl_clk`` cycles

Each reset is synchronised in its own domain and then delayed by two more
flops, so the top's logic of a domain enters and leaves reset on one clock
edge. The partitions follow the core reset four ``clk`` cycles later. The
register bridge, which passes accesses from the control side to the core,
enters reset eight cycles after the rest of the core and leaves it two cycles
before the partitions. Once the core reset has begun it takes no new access,
but it completes and answers a table access that it had already passed to the
partitions. A table access that meets a core reset therefore either takes
effect completely and answers OKAY, or has no effect and answers SLVERR. The
minimum lengths cover the synchroniser, the two flops, the bridge's eight
cycles and a margin. While a domain is in reset, every ready and every
outgoing valid of its ports is low.

A core reset (``rst_n``) clears the scan state, the packet buffer, the queues,
the counters and ``CTRL.enable``. It leaves the table configuration alone: the
hash matrices, the staging registers, the stash, the start states and the
contents of the bank and root SRAMs survive, so you can resume scanning by
setting ``CTRL.enable`` again without reloading the table. After the reset the
block clears every flow record (state 0, not busy) in 256 cycles, and
``s_axis_tready`` stays low until that sweep ends.

A control reset (``ctrl_rst_n``) clears only the AXI4-Lite handshake. An
access that the core side had already taken completes there but its response
is lost. An access that the control side had accepted at its handshake but the
core side had not yet taken is dropped, and an access withdrawn before its
handshake was never accepted. Either way an access takes effect completely or
not at all.

With both resets asserted together the two domains restart independently. An
AXI4-Lite access in the first cycle after ``ctrl_rst_n`` is released is
accepted normally, and it completes with SLVERR only if the core is still in
reset. The flow sweep does not hold up register accesses.

Top ports
---------

Port timing is given against ``clk`` unless noted.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``s_axis_tdata``
     - in
     - 256
     - payload, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 32
     - byte enables of the last beat
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 17
     - bits 16:5 flow, 4:1 rule group, 0 flow start; read on the first beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - beat accepted when valid and ready are both high
   * - ``m_axis_tdata``
     - out
     - 64
     - match record
   * - ``m_axis_tvalid``
     - out
     - 1
     - record valid
   * - ``m_axis_tready``
     - in
     - 1
     - record taken
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 16
     - byte address, on ``ctrl_clk``
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wvalid``,
       ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rvalid``,
       ``s_axil_rready``
     - in/out
     - 1
     - AXI4-Lite handshakes, on ``ctrl_clk``. The block handles one access
       at a time. Its readies rise in the cycle after it sees ``awvalid`` and
       ``wvalid`` both high, or ``arvalid``, and an access is taken at its
       handshake. A read and a write offered together are taken in turn, so
       neither waits for more than one of the other.
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - in/out
     - 32
     - write and read data
   * - ``s_axil_wstrb``
     - in
     - 4
     - byte strobes
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - OKAY (00), SLVERR (10) or DECERR (11)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in/out
     - ``TOP_SCAN_CHAINS``
     - scan chains

Payload stream
--------------

A packet is a run of beats that ends with ``s_axis_tlast``. Every beat but
the last carries 32 bytes. The last beat carries bytes 0 to N-1, where N-1 is
the index of the highest set bit of ``s_axis_tkeep``. The flow, rule group and
flow-start bit are taken from ``s_axis_tuser`` of the first beat. The block
numbers packets in arrival order with a 16-bit sequence number, given at the
last beat (also while ``CTRL.enable`` is 0) and starting at 0 after each core
reset, and returns it in every match record of the packet. Complete packets
wait in a descriptor queue of 4 entries for dispatch.

The following inputs are malformed. Each has a fixed outcome. A packet with
any malformed ``s_axis_tkeep``, discarded beats included, or with no bytes
counts once in ``MALFORMED``, and an oversize packet counts once in
``OVERSIZE``, so one packet can count in both.

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - ``s_axis_tkeep`` not all ones on a beat that is not the last
     - the beat's 32 bytes are scanned
   * - ``s_axis_tkeep`` with holes on the last beat
     - bytes up to the highest set bit are scanned
   * - last beat with ``s_axis_tkeep`` zero
     - the beat carries no byte; a packet of no bytes is dropped and gets no
       sequence number
   * - more than 2,048 bytes
     - the first 2,048 bytes are scanned and the remaining beats are accepted
       and discarded

The packet buffer holds 16 KB in 512 lines of 32 bytes. A packet occupies
whole lines from its first, and a line returns to the pool as soon as its
last word has been delivered to a partition. ``s_axis_tready`` is registered,
and it is low while fewer than two lines or fewer than two descriptor queue
entries are free. Scanning of a packet starts once its last beat has been
written.

Scanning
--------

Each packet walks the DFA from a start state. With the flow-start bit set, the
start state is ``START_STATE[group]`` as it reads when the packet leaves its
queue for a partition. Otherwise it is the state saved in the flow's record at
the end of its previous packet, which is 0 for a flow not seen since the last
core reset. Every match record carries the rule group of its own packet. For
each byte ``b`` at offset ``i`` in state ``s``, the block looks up the
transition of the key ``{s, b}`` (19 bits, state in bits 18:8) and moves to
its next state. If that transition accepts, the block sends a match record.
The state after the last byte is saved in the flow's record.

A lookup takes the first of these that applies:

1. a valid entry with the key's tag in way 0's bucket, lowest slot first;
2. a valid entry with the key's tag in way 1's bucket, lowest slot first;
3. a valid entry with the key's tag in the stash, lowest index first;
4. the root table entry of byte ``b``.

This order also settles conflicting duplicates, so a key that you place twice
with different next states always reads the first by this order. Identical
duplicates are harmless, which makes a cuckoo move (write the new bucket,
then clear the old one) invisible to lookups.

Packets of one flow are scanned one at a time, in arrival order, and each
starts from the state that its predecessor saved. A packet whose flow is
busy, or whose flow already has a packet waiting, waits in the dispatcher's
deferred queue of 8 entries, and deferred packets of one flow leave it oldest
first. While the deferred queue is full, a packet that needs it holds up the
descriptor queue. Each packet goes to the lane with the most free contexts of
the eight. Among lanes with equally many, it goes to the first after the lane
that took the previous packet, counting lane 0 of partition 0 as lane 0 and
lane 1 of partition 3 as lane 7, and after a core reset lane 0 comes first.
Packets of different flows may be scanned in any order and overlap. The match
records of one packet appear in byte order. Records of different packets may
interleave.

Match records
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:52
     - flow
   * - 51:48
     - rule group
   * - 47:37
     - accepting state (the next state of the transition)
   * - 36:26
     - byte offset in the packet, from 0
   * - 25:24
     - partition that scanned the packet
   * - 23
     - lane of that partition
   * - 22:16
     - reserved, 0
   * - 15:0
     - packet sequence number

No record is ever dropped. When ``m_axis_tready`` stays low, the match FIFO
(128 records) fills, then the partitions' match queues, and then scanning
stops. The FIFO sustains one record every two cycles.

Table formats
-------------

A table entry is 32 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:13
     - tag, the key ``{state, byte}``
   * - 12:2
     - next state
   * - 1
     - accept
   * - 0
     - valid

A bucket is four entries, slot 0 in bits 31:0. Each way has two banks of 256
buckets. The way-0 hash ``h0`` has 9 bits and the way-1 hash ``h1`` has 8.
Both are H3 hashes: bit ``j`` of ``h0`` is the parity of ``key & M0[j]``,
where ``M0[j]`` is a 19-bit mask, and likewise for ``h1`` with ``M1``. Bit 8
of ``h0`` is the bank of both ways, bits 7:0 of ``h0`` are the row in way 0,
and ``h1`` is the row in way 1. A key's two buckets therefore lie in the same
bank of each way. The root table entry of a byte uses bits 12:2 and bit 1 of
the entry format; its other bits are ignored. The stash holds eight entries
in the entry format.

You load the same table into all four partitions at once. You choose where
each entry goes: the block computes no placement and moves no entry. It
writes whole buckets from four staging registers, and whole stash and root
entries.

Register map
------------

Addresses are byte addresses on ``s_axil_``, and an address with bit 1 or
bit 0 set gives DECERR. Every register is 32 bits, and bits that a row does
not name read 0 and ignore writes. The response of an access is decided in
this order, and an access with an error response has no effect and reads 0:

1. SLVERR while the core is in reset;
2. DECERR for an address that the map does not hold, a table-space word
   outside the partition map included;
3. SLVERR for a write with ``s_axil_wstrb`` other than ``1111``, a write to
   a read-only register, or a hash mask write outside the idle state;
4. OKAY otherwise.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``CTRL``
     - RW
     - bit 0 ``enable``: dispatch new packets. Reset 0 by ``rst_n``.
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0 ``idle``: no packet is being scanned or dispatched; bit 1
       ``sweep``: the flow sweep after a core reset is running
   * - 0x0008
     - ``READ_SELECT``
     - RW
     - bits 1:0: the partition that answers table reads. Reset 0 by
       ``rst_n``.
   * - 0x0010 to 0x001C
     - ``BYTES[0..3]``
     - RO
     - bytes scanned by each partition, 32-bit, wrapping
   * - 0x0020
     - ``PACKETS``
     - RO
     - packets scanned to their end (a dropped packet of no bytes is not
       counted)
   * - 0x0024
     - ``MATCHES``
     - RO
     - match records sent on ``m_axis_``
   * - 0x0028
     - ``OVERSIZE``
     - RO
     - packets cut to 2,048 bytes
   * - 0x002C
     - ``MALFORMED``
     - RO
     - packets with a malformed ``s_axis_tkeep``
   * - 0x0040 to 0x007C
     - ``START_STATE[0..15]``
     - RW
     - bits 10:0: the start state of each rule group; not reset
   * - 0x4000 to 0x7FFF
     - table space
     - RW
     - the partition address map below, at byte address 0x4000 + 4 x word

Every access to the table space goes to all four partitions, reads too, so
that their staging registers stay equal. The response is sent once all four
have acknowledged, and read data comes from the partition that
``READ_SELECT`` names.

Partition address map
---------------------

Word addresses on ``cfg_addr``.

.. list-table::
   :header-rows: 1

   * - word address
     - name
     - access
     - content
   * - 0x000 to 0x3FF
     - bucket
     - RW
     - bit 9 way, bit 8 bank, bits 7:0 row. A write stores the four staging
       registers into the bucket (the written data is ignored). A read loads
       the bucket into the staging registers and returns slot 0.
   * - 0x400 to 0x403
     - ``STAGE[0..3]``
     - RW
     - the staging registers, one entry each, slot 0 first
   * - 0x410 to 0x417
     - ``STASH[0..7]``
     - RW
     - stash entries, read back as written
   * - 0x420 to 0x432
     - ``M0[0..18]``
     - RW
     - bits 18:0: the way-0 hash masks, ``M0[j]`` for hash bit ``j`` (rows
       9 to 18 read 0 and ignore writes)
   * - 0x440 to 0x452
     - ``M1[0..18]``
     - RW
     - the way-1 masks, ``M1[j]`` for ``j`` from 0 to 7 (rows 8 to 18 read 0
       and ignore writes)
   * - 0x500 to 0x5FF
     - ``ROOT[0..255]``
     - RW
     - root entry of each byte; a write stores into both lanes' root tables,
       and a read returns lane 0's, the whole 32-bit word as written

In the top's byte addresses, the bucket of way ``w``, bank ``k`` and row ``r``
is at 0x4000 + 4 x (512w + 256k + r), and ``ROOT[b]`` at 0x5400 + 4b.

The hash masks may be written only while ``STATUS.idle`` is 1 and
``CTRL.enable`` is 0. A write at any other time gives SLVERR and has no
effect, because the contexts in flight hold rows computed with the old masks.
To change the hash, clear ``CTRL.enable``, wait for ``STATUS.idle``, rewrite
the masks and the buckets, and set ``CTRL.enable`` again. Buckets, the stash
and the root table may be written at any time, also while packets are
scanned.

Table writes against lookups
----------------------------

A bucket write or read takes the pick cycle of its bank's class in the
partition: no lookup of that bank issues in that cycle. Lookups issued before
it see the old bucket and later ones the new. A stash write and a root write
or read take a pick cycle from every lookup of both lanes (prime passes still
issue), with the same rule. The partition acknowledges a write once it has taken effect.

Partition ports
---------------

Every input of ``lookup_partition`` is registered inside it and every output
leaves a register. A receiver can therefore see a stop only two cycles late,
so every stream that the receiver may stop runs on credits: the sender starts
with the credits that the package gives, spends one for each transfer and
gets one back for each credit pulse. The top starts with
``CONTEXTS_PER_LANE`` dispatch credits for each lane.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset from the top, active low
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in/out
     - 1, 1, ``PART_SCAN_CHAINS``
     - scan
   * - ``disp_valid``
     - in
     - 1
     - new packet, spends a dispatch credit of ``disp_lane``
   * - ``disp_lane``, ``disp_flow``, ``disp_group``, ``disp_state``,
       ``disp_line``, ``disp_length``, ``disp_seq``
     - in
     - 1, 12, 4, 11, 9, 11, 16
     - lane, flow, rule group, start state, first line, length less one,
       sequence number
   * - ``credit_valid``, ``credit_lane``
     - out
     - 1, 1
     - a context of the lane has become free
   * - ``fill_req_valid``
     - out
     - 1
     - refill request, spends a request credit
   * - ``fill_req_lane``, ``fill_req_context``, ``fill_req_half``,
       ``fill_req_line``, ``fill_req_word``, ``fill_req_last``
     - out
     - 1, ``CONTEXT_W``, 1, 9, 2, 1
     - lane, context, window half, buffer line, first 64-bit word of the
       line, last request of the packet
   * - ``fill_req_credit``
     - in
     - 1
     - request credit returned
   * - ``fill_valid``
     - in
     - 1
     - refill word, always accepted
   * - ``fill_lane``, ``fill_context``, ``fill_word``, ``fill_data``,
       ``fill_next_line``
     - in
     - 1, ``CONTEXT_W``, ``WORD_INDEX_W``, 64, 9
     - lane, context, word of the context's window, data, the line that
       follows the sent line in the packet
   * - ``done_valid``
     - out
     - 1
     - packet finished, spends a done credit
   * - ``done_lane``, ``done_flow``, ``done_state``
     - out
     - 1, 12, 11
     - lane, flow, final state
   * - ``done_credit``
     - in
     - 1
     - done credit returned
   * - ``match_valid``, ``match_data``
     - out
     - 1, 64
     - match record (partition field 0), spends a match credit
   * - ``match_credit``
     - in
     - 1
     - match credit returned
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - table access, a one-cycle pulse; the next access waits for
       ``cfg_ack``. An address outside the map is acknowledged, reads 0 and
       has no effect.
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - access done, with read data
   * - ``stat_bytes``
     - out
     - 2
     - bytes scanned in this cycle
   * - ``stat_idle``
     - out
     - 1
     - no context of either lane is busy

A context's window holds ``WINDOW_WORDS`` 64-bit words in two halves of
``HALF_WORDS``. At dispatch the partition requests the packet's first words
into each half that will hold packet bytes. Each time a context moves from one half into the other and
its packet has unrequested bytes, it requests a refill of the half that it
left, from the next words of the packet. The top sends the ``HALF_WORDS``
words of a request in order on ``fill_``. A half counts as filled when its
last word arrives, and a context never reads a half whose refill is
outstanding. A packet's done record is sent no later than its context's
credit.

Scan and test
-------------

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks are driven
at 100 MHz. ``test_mode`` enables every clock gate and bypasses both reset
synchronisers. Flops on ``clk`` and on ``ctrl_clk`` are on separate chains,
so no chain crosses between the two clocks. Each partition's chains come out
at the top's ports beside the top's own.
