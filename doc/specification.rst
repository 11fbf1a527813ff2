firefinch-dfa specification
===========================

firefinch-dfa is the deep-packet-inspection scan block of a network security
processor. It walks the payload of every packet through a sparse DFA whose
transitions live in a hash-addressed two-way cuckoo table, and it reports
every accepting transition as a 64-bit match record. The block runs at
900 MHz on ASAP7 under a yield-restricted cell list. Four blocks give the
processor 16 lookup partitions and about 180 Gb/s of scanning.

What the block shows at its ports and registers is specified in the interface
document (doc/interface.rst). This document gives the structure behind it:
the levels and units, the state loop, the clocks and resets, the floorplan and
the budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (plan)
     - SRAMs
   * - top
     - ``firefinch_dfa``
     - 1
     - 15,000
     - 2 x 256x256, 4 x 256x64, 1 x 128x64
   * - partition
     - ``lookup_partition``
     - ``u_partition_0`` to ``u_partition_3``
     - 22,000 each
     - 4 x 256x128, 2 x 256x32, 2 x 64x64 1R1W

The partition is hardened once and placed four times. Its size is set by
``CONTEXTS_PER_LANE`` in ``firefinch_pkg`` (accepted range 12 to 24).

The planned sizes did not hold at the first synthesis without the cells below
x1 drive. The partition mapped to 40,703 cells at 16 contexts a lane and to
33,674 at 12, so ``CONTEXTS_PER_LANE`` is 12, the setting nearest 22,000,
which the cycle model shows costs no throughput. The top's own logic mapped
to 44,368 cells, because the packet buffer is allocated per line (a link
table of 512 entries of 9 bits and a free map of 512 bits, which the cycle
model needs to reach 1.68 bytes per cycle) and each partition's match records
pass a four-entry skid buffer of 64 bits.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - use
     - wrapper
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - cuckoo bank, 4 per partition
     - ``sram_256x128``
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - root table, 1 per lane
     - ``sram_256x32``
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - payload window, 1 per lane
     - ``sram_64x64_1r1w``
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - packet buffer, 2
     - ``sram_256x256``
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - flow table, 4
     - ``sram_256x64``
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - match FIFO
     - ``sram_128x64``

Every macro has its signal pins on M4 along one vertical edge, with address,
enable and clock at the north end in R0 and the read data at the south end.
Macros may be placed R0, MY, MX or R180, which keep the pins on a vertical
edge; the partition uses MX and R180 only (see Floorplan). The kit's behavioural models of these macros are wrong or missing for
some types, so the project keeps its own model of each in ``models/``.

Lookup partition
----------------

A partition holds two lanes that share one cuckoo table of four banks: way 0
and way 1, each with bank 0 and bank 1. Each lane has 16 contexts, its own
root table and its own payload window. The hash masks and the stash are
shared by both lanes.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - work
   * - ``context_file``
     - one per lane
     - context registers, ready and age state, refill requests
   * - ``issue_picker``
     - one
     - chooses at most one context per lane in each cycle
   * - ``h3_hash``
     - one per lane
     - both H3 hashes of the next key
   * - ``bucket_compare``
     - one per way
     - bank select per lane and four tag compares
   * - ``stash``
     - one
     - eight entries in flops, compared for both lanes
   * - ``merge_stage``
     - one per lane
     - hit priority, next state, match record, next byte
   * - ``window``
     - one per lane
     - payload window SRAM and refill writes
   * - ``table_write``
     - one
     - the ``cfg_`` bus: staging, bucket, stash, mask and root accesses
   * - ``match_queue``
     - one
     - match records on credits to the top

State loop
~~~~~~~~~~

A context issues at most once every four cycles, and the loop is exactly
four stages, each one 1,111 ps cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P (pick)
     - The picker chooses a context per lane. Its bank rows, the root address
       (current byte) and the window address (word of the next byte) go to the
       macros.
   * - R (read)
     - Bank, root and window data return. Each way's bucket is selected by the
       lane's bank bit and its four tags are compared with the key. The stash
       tags are compared in parallel.
   * - M (merge)
     - Way 0, way 1, stash and root give the next state and accept in that
       order. An accept makes a match record. The next byte is taken from the
       window word.
   * - H (hash)
     - Both hashes of the next key are computed and written into the context
       with the next byte. The context is ready again.

A lane needs more than four ready contexts to approach one byte per cycle.
Sixteen leave room for packets that are starting, waiting for a refill or
finishing. A context without a valid current byte (a new packet, or one that
waited for a refill) is primed by a pass through the same four stages that
reads only the window.

The picker sorts each lane's ready contexts into two classes by their bank
bit and finds the oldest in each class. A waiting prime pass goes first in its
lane. Lane priority alternates every cycle. When the two lanes have ready
contexts in opposite classes both issue, so the lanes never read the same
bank. Otherwise only the priority lane issues a lookup, and the other may
issue a prime pass. A bucket access takes the pick cycle of its bank's class,
and a stash or root write takes a pick cycle from every lookup.

Window and refill
~~~~~~~~~~~~~~~~~

Each lane's 64-word window gives every context 2^floor(log2(64 / C)) words
for C contexts (four words, one buffer line, at 16 contexts), used as two
halves. When a context moves into the other half, the half that it left is
refilled from the next words of its packet. The refill round trip (request
register, top queue, buffer read, two fill words, window write) is about ten
cycles, while a context needs at least 32 cycles to scan a half at one byte
every four cycles, so a refill is normally complete before it is needed.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``ingress``
     - registers the payload stream, allocates one buffer line per beat,
       writes it and writes a descriptor at the end of each packet
   * - ``packet_buffer``
     - two 256x256 SRAMs interleaved by line, line link table and free map,
       refill requests and fill words for the four partitions
   * - ``flow_table``
     - four 256x64 SRAMs of 16-bit flow records, read-modify-write, sweep
       after reset
   * - ``dispatcher``
     - descriptor order, deferred queue, start state, lane choice, credits
   * - ``match_merge``
     - per-partition skid buffers, round-robin into the 128x64 match FIFO,
       the match stream
   * - ``control_regs``
     - the AXI4-Lite handshake on ``ctrl_clk``
   * - ``config_bridge``
     - registers, counters and table accesses on ``clk``

Storage in the packet buffer is allocated per 32-byte line, with a link
table of 512 entries of 9 bits and a free map of 512 bits. A line is freed as
soon as it has been delivered to a window. The cycle model gave 1.686 bytes
per cycle for the slowest partition this way and 1.651 with two-line
segments, whose half-used last segment and late freeing hold too much of the
16 KB (runs/cycle_model.rst).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 1,111 ps
     - core clock port
   * - ``ctrl_clk``
     - 2,222 ps
     - port, divided from ``clk`` outside the block, rising edges aligned
       with every other ``clk`` edge
   * - shift
     - 10,000 ps
     - both ports, driven by the tester in shift mode

``ctrl_clk`` is synchronous to ``clk``. Paths between them are timed as
single-cycle paths of ``clk`` and need no synchroniser. Only ``control_regs``
and the AXI4-Lite ports are on ``ctrl_clk``. Requests and responses cross
between the two domains as toggles with held data, so each request is taken
exactly once whatever the phase of ``clk``.

Each reset is asserted asynchronously, released through its own two-flop
synchroniser and then re-timed by two plain flops. Every synchronous reset
and every port gate of the domain is taken from the second plain flop, so no
flop sees a reset that an asynchronous edge let through in the middle of a
cycle. The synchronisers are the only flops with an asynchronous reset, so
every other flop can be a scan flop.

In shift mode ``scan_en`` and ``test_mode`` are 1. ``test_mode`` enables every
clock gate and bypasses both synchronisers. Scan flops are ASAP7 ``SDFHx*``,
which have only an inverted output, so chains invert. Chains hold at most
1,200 flops and are stitched by location. Flops on ``clk`` and ``ctrl_clk``
are never on one chain, because the tester's two clock ports can be skewed
by more than a shift hold margin.

Cell list and Vt
----------------

The approved cell list is derived at build time from the Liberty files that
the flow reads. It removes every logic cell below x1 drive in every Vt, the
hold buffers, and every SLVT flop, scan flop, clock gate and clock inverter.
Tap, filler and decap cells stay. The removed cells are the flow's
``DONT_USE_CELLS``. Flops and clock buffers are LVT, other logic is LVT or
RVT, and SLVT is used only where repair needs it, held at 20% of
standard-cell instances in the flow against the limit of 25%.

Floorplan
---------

The die is a rectangle at 2:1, wider than tall. A vertical spine of top logic
runs up the middle, with two partitions on each side at full height and plain
channels of at most 12 um between neighbours. A strip of top logic runs along
the south edge under all four partitions. Top signals cross partitions only on
M7, so every horizontal top bus runs in the strip on M4 and M6.

Inside a partition the banks stand in two columns facing a central logic
column, way 0's pair in the lower half and way 1's pair above it. The east
banks are placed MX and the west banks R180, so every bank turns its pins
towards the logic. The root tables and windows stand back to back beside the
lane logic, lane 0's placed MX and lane 1's R180. The port logic lies in a
band along the south edge, where the signal pins sit on M5.

No macro is mirrored about the y axis (MY). The detailed router found no path
to the M4 pins of the MY macros in the partition (DRT-0255), while the same
macros turned R180 in the same places routed. Because MX and R180 put the
address pins at the south end of a macro, way 0's address pins are about
84 um below the lane logic. Placement showed no setup cost from this.

Each macro also stands where its M4 pins lie on the M4 routing tracks (12 nm
plus a multiple of 48 nm). The lane 0 window placed R0 had its 210 pins at
96 nm pitch off the tracks, and detailed routing stalled at about 1,600
markers around them. The floorplan hook reads the track grid and the pin
shapes after placing each macro and moves it down onto the tracks. With the
present outline no macro needs to move.

Partition size follows from its utilization, (standard cells + taps +
macros) / core area = 52%. The macros take 6,788 um2 (4 x 1,404.5 + 2 x
351.1 + 2 x 234.1), and about 3,500 um2 of cells gives a core of about
19,800 um2, near 95 x 210 um. The floorplan generator derives the outline
from the synthesised area.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - core period
     - 1,111 ps at SS 0.63 V 100 C, 5% derate, 30 ps setup and 8 ps hold
       uncertainty; hold also at FF
   * - R stage
     - macro clock-to-output about 220 ps (typical view with 10% derate),
       bank select and a 19-bit compare
   * - P stage
     - picker, address select, under 60 um of wire to the farthest address
       pin, 50 ps macro setup
   * - macro inputs
     - about 50 ps hold at every corner
   * - stream ports
     - payload 450 ps, match stream 500 ps
   * - AXI4-Lite
     - 1,000 ps in and out of the 2,222 ps ``ctrl_clk`` period
   * - scan ports
     - 2,000 ps in and out of the 10,000 ps shift period
   * - port drive and load
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - static IR drop
     - 1% in the partition and 2% at the top, 3% in all
   * - SLVT
     - 25% of standard-cell instances at each level, 20% planned
   * - throughput
     - each partition at least 1.6 bytes per cycle on the workload run
   * - top cells
     - at most 88,000, twice the top's own logic at its first synthesis
       (44,368 cells)
   * - outline
     - at most 23,100 um2 for the partition and 147,100 um2 for the top, the
       outlines that 52% utilization gave at the first full build with room
       for one row or site of snapping (the RTL is frozen)

In the workload run, payload is offered in every cycle and ``m_axis_tready``
is always high. Packet lengths come in runs of 12 packets, each run holding
seven of 64 bytes, four of 576 and one of 1,500 in random order. A packet's
flow is drawn uniformly from 600 flow numbers, which are themselves drawn at
random from the 4,096. Each packet has a random rule group, and 20% of packets
set the flow-start bit. The hash masks are random, and the
table holds 3,500 random entries, 1% of them accepting. Each partition's rate
is measured from ``BYTES[0..3]``, read 6,000 cycles after the payload starts
and again 24,000 cycles later. The 1.6 bytes per cycle must hold for any draw
of this description. The testbench's workload run covers several draws, and
its figure is the slowest partition over all of them.

The 16 KB buffer holds the unscanned payload of about 38 packets at about
424 bytes each, 4.8 a lane. Because the picker needs only opposite bank bits
(one chance in two) rather than opposite bank pairs, that is enough for about
0.85 bytes per cycle per lane.
