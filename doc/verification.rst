firefinch-dfa verification
==========================

The top level is verified by one self-checking testbench,
``tb/firefinch_dfa_tb.sv`` with its run and case files
``tb/firefinch_dfa_tb_runs.svh`` and ``tb/firefinch_dfa_tb_cases.svh``. It is
written from the interface specification (``doc/interface.rst``) and drives
only the ports of ``firefinch_dfa``, which stands once as ``dut``. It reads
nothing inside the design, overrides no parameter, uses no DPI and writes no
file.

How the bench checks
--------------------

The bench keeps its own reference of everything it has written: the hash
masks, the buckets, the stash, the root table, the start states and the saved
state of each flow. Each packet is walked through this reference when its last
beat is accepted, in arrival order, which gives the packet's records and the
state that its flow saves. The lookup follows the specification's order (way 0,
way 1, stash, root, lowest slot or index first), so conflicting duplicates are
settled the same way as in the block.

Every record taken on ``m_axis_`` is matched to its packet by the sequence
number. It must be the packet's next expected record, so the records of one
packet arrive in byte order and each exactly once. Bits 25:23 (partition and
lane) are masked in the comparison, but every record of one packet must carry
the same partition and lane, and bits 22:16 must be 0. Records of different
packets may interleave, as the specification allows. At the end of a run every
packet must have given all its records, ``PACKETS`` must reach the count of
packets sent, and ``STATUS`` must read idle.

The case runs load ``tests/cases/NAME/`` and also compare the bench's own
reference, record for record, with the model's ``expect.hex``.

The random runs build their table from a random DFA of 48 states over 12
bytes. Keys that the DFA leaves out fill three empty way-0 buckets and three
empty way-1 buckets, four copies of one key to a bucket, each copy with
another next state. Only slot 0 does not accept, so a lookup that answers from
any other slot, or mixes two slots, gives a record that the reference does not
have.

These checks run in every cycle of every run:

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - a record that is not taken stays valid and unchanged until it is
   * - ``s_axil_bvalid``, ``s_axil_bresp``, ``s_axil_rvalid``,
       ``s_axil_rresp``, ``s_axil_rdata``
     - a response that is not taken stays valid and unchanged; no response
       comes without a request
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - the code that the register map gives for the access
   * - ``s_axis_tready``, ``m_axis_tvalid``
     - low from the third ``clk`` edge after ``rst_n`` falls to the fourth
       edge after it rises, and ``s_axis_tready`` also low for 250 cycles after
       that while the flow sweep runs
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``
     - low from the third ``ctrl_clk`` edge after ``ctrl_rst_n`` falls to the
       fourth edge after it rises

The reset windows follow from the synchroniser and the two flops behind it: a
domain enters reset on its second edge after the assertion, so its ports are
gated from the third, and it leaves reset on the fourth edge after the
release.

Counters are compared with the bench's own counts since the last core reset:
the sum of ``BYTES[0..3]``, ``PACKETS``, ``MATCHES``, ``OVERSIZE`` and
``MALFORMED`` exactly. A partition's own ``BYTES`` counter is exact when every
packet showed its partition in a record, and is otherwise bounded by the
packets seen there. The bench's random packets often end on byte ``FF``, which
no table entry holds and whose root entry accepts, so most packets show their
partition.

The last phase of the ``order`` run checks the picker's issue order, as the
firefinch-dfa specification gives it under State loop. It sends tracer packets
of 16 bytes that start in a state that no table entry holds and scan bytes
whose root entries accept and lead back to that state. Every lookup of a
tracer packet therefore sends a record, and a partition's records show its
lookups in issue order, lane 0 before lane 1 within a cycle. A tracer packet
needs only its first window half, so it never waits for a refill. The bench
keeps each lane's tracer packets in the order of their last lookup, which is
the order in which their contexts became ready again, and checks two rules:

- A lane issues its oldest ready context, except in a cycle in which the other
  lane of its partition issues a lookup too; then at least one of the two is
  the oldest of its lane. A packet's first lookup follows a prime pass that
  shows no record, so it is not judged.
- While the other lane has a tracer packet with bytes left, a lane issues at
  most eight lookups in a row, because lane priority alternates every cycle.
  The other lane's context is in flight for at most four of them and then
  waits at most one.

The specification says that the picker finds the oldest context of each class
but not which class a lane takes when it issues alone. The bench reads it as
the class of the lane's oldest ready context, which is what the ready order is
kept for, and likewise for the priority lane when the lanes can pair in either
way. The tracers run first over bytes of both banks (160 packets, which hold
every context of every lane) and then over bytes of one bank (64 packets),
where the lanes never pair and only lane priority decides.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - what it checks
     - covers
   * - ``+test=workload``
     - the ``workload`` case (640 IMIX packets over 512 flows, a table 94%
       full), ``m_axis_tready`` always high
     - every record exactly once against the reference and ``expect.hex``;
       the counters; prints ``FIGURE partition_bytes_per_kcycle``, packets
       finished and records taken
     - R1, throughput
   * - ``+test=directed``
     - the ``directed`` case: duplicates, stash, root fallback, two contexts
       of one state on one bucket, flow starts and saved states, three packets
       of one flow, malformed and oversize packets, a packet of no bytes
     - exact records, ``MALFORMED`` and ``OVERSIZE``
     - R2, scanning and lookup rules
   * - ``+test=ordering``
     - the ``ordering`` case: 120 short packets over six flows at a high
       record rate
     - exact records and counters
     - flow order, match path
   * - ``+test=stalls +seed=1``
     - random gaps on ``s_axis_tvalid``, ``m_axis_tready`` high in 55% and
       later 20% of cycles, and low for 1,000 cycles under traffic
     - every record exactly once, stream stability, counters
     - R6
   * - ``+test=core_reset +seed=2``
     - ``rst_n`` for 16 cycles in mid-traffic at a random point of a bucket
       write and of a register write; a write in the first ``ctrl_clk`` cycle
       after the release; a ``ROOT`` read with the reset asserted 0 to 4
       ``clk`` cycles after its address handshake; an 80-cycle reset with
       accesses inside it; traffic again after setting only ``CTRL.enable``
     - records of uncut packets; a cut write took effect whole or not at all;
       a cut read answers SLVERR with data 0 or OKAY with the entry, never the
       data of the read before it; SLVERR and read data 0 during the reset;
       ``STATUS.sweep``, ``CTRL`` and counters cleared; the table survives
     - R7, R8
   * - ``+test=ctrl_reset +seed=3``
     - ``ctrl_rst_n`` for 8 ``ctrl_clk`` cycles at random points of bucket and
       register writes, with traffic running; an access in the first cycle
       after each release
     - the cut access took effect whole or not at all; the first access is
       answered OKAY; the traffic is untouched
     - R8
   * - ``+test=both_reset +seed=4``
     - both resets together at their minimum lengths, at random offsets, in a
       table write and in traffic
     - as the two runs above
     - R7, R8
   * - ``+test=updates +seed=5``
     - register map checks, with every free stash entry given a distinct word
       whose valid bit is clear, and ``READ_SELECT`` set to each partition in
       turn; then cuckoo moves, stash moves, root rewrites and bucket
       read-backs while packets are scanned; malformed and oversize packets; a
       burst whose first beat lands on an odd ``clk`` cycle
     - every byte's transition against the reference; all eight stash
       entries, four root entries and three buckets read back from each
       partition; DECERR, SLVERR and no effect for holes, partial strobes and
       read-only counters; counters exact over the window
     - R3, R4, R5
   * - ``+test=hash +seed=6``
     - a mask write while enabled and while busy, then ``CTRL.enable``
       cleared, ``STATUS.idle`` awaited, new masks and buckets, packets sent
       while disabled, enable set
     - SLVERR and no effect for the early mask writes; no record and no
       finished packet while disabled; the packets waiting are scanned with
       the new table
     - hash change rule
   * - ``+test=order +seed=7``
     - sixteen flows with a long first packet A1, a second A2 that must wait,
       and a third A3 sent either early or just after A1's last record; then
       100 packets of 120 bytes on distinct flows, back to back, each ending
       on the marker byte; then 224 tracer packets of 16 bytes
     - scan order A1, A2, A3 through the saved states' effect on the records;
       a record with the right sequence number from every packet of the
       crowd; the issue order of every tracer lookup
     - deferred queue order, every context of every lane busy at once, picker
       order and lane priority

Only uncut packets are held to all their records. A packet that a core reset
cuts, or whose beats were still arriving, need only give a prefix of its
records before the reset takes effect. After the reset, flow states, sequence
numbers and counters start again from 0.

The random runs only change tables in ways whose outcome does not depend on
timing: a cuckoo or stash move is made only for a key that stands once in the
table and is written to its new place before the old one is cleared, root
rewrites change only the bits that the root ignores, and probe writes cut by a
reset use states that no packet reaches.

Throughput figure
-----------------

The workload run waits 4,000 cycles after the first packet arrives, reads
``BYTES[0..3]``, waits 20,100 cycles and reads them again. Each partition's
window runs from the ``clk`` cycle after the address handshake of its first
read to the same point of its second read. ``ctrl_clk`` rises on the even
``clk`` cycles, counted from the first edge, so both ends are odd cycles, and
the window is at least 20,000 cycles. The figure is the lowest partition's
bytes per 1,000 cycles, and the specification requires at least 1,600.

Running the bench
-----------------

You run the bench through sign-off, which builds it with Verilator
(``--binary --timing``) and runs every entry of ``bench.plusargs`` in
``design.json`` with ``+period_ns=1.111`` added::

    signoff run signoff/firefinch_dfa.toml --only design,bench

Each run prints its progress and ends with ``BENCH PASS``, or prints each miss
as ``ERROR cycle N`` with the first wrong record and then ``BENCH FAIL``. The
bench stops after 20 errors. Its watchdog ends a run after 300,000 cycles, and
a drain that leaves packets open after 60,000 cycles lists them.

Runs that fail on the current RTL are listed in ``tb/pending`` with the
observed failure.

Mutation and coverage
---------------------

You run both checks through sign-off, and the partition's mutants through its
own configuration::

    signoff run signoff/firefinch_dfa.toml --only mutants -j 6
    signoff run signoff/firefinch_dfa.toml --only coverage -j 6
    signoff run signoff/lookup_partition.toml --only mutants -j 6

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - mutants drawn over all modules
     - 26 of 30 caught (86.7%)
     - 85%
   * - mutants in control logic
     - 19 of 20 caught (95%)
     - 70%
   * - partition mutants drawn over all modules
     - 30 of 30 caught (100%)
     - 85%
   * - partition mutants in control logic
     - 16 of 20 caught (80%)
     - 70%
   * - lines
     - 954 of 954 (100%)
     - 90%
   * - branches
     - 376 of 377 (99.7%)
     - 90%

The branch that is missed is the ``test_mode`` arm of the reset
synchroniser's bypass, because the bench holds ``test_mode`` at 0.

Seven mutants that survived earlier benches are caught by the checks added
for them:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``first_one.sv``: way 1's lowest-slot select stuck open in partition 1,
       lane 0
     - the way conflict buckets (``ctrl_reset``)
   * - ``control_regs.sv``: the core-reset test of the response code stuck
       false
     - the core reset in a table read (``core_reset``)
   * - ``stash.sv``: bit 2 of the read index inverted in partition 3
     - the stash read-back through every partition (``updates``)
   * - ``context_file.sv``: the reset test of context 8's sequence register
       inverted in partition 3, lane 1
     - the crowd (``order``)
   * - ``age_matrix.sv:69``: lane 1's ``a_first`` stuck at 0, so the lane
       takes bank 1 first whatever the age
     - the issue order in both banks (``order``)
   * - ``age_matrix.sv:65``: ``oldest_any`` of lane 1, context 9 stuck at 0
     - the issue order in both banks (``order``)
   * - ``issue_picker.sv:37``: ``priority_lane`` inverted, which also stops
       the register from toggling, so lane 1 keeps priority
     - the issue order in one bank (``order``)

The remaining survivors change nothing that the specification lets you
observe at the top's ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``dispatcher.sv:337``, bit 0 of ``~wake_match`` inverted
     - The change keeps the wake flag of deferred entry 0 set in the cycle
       that entry 0 itself is issued. Its flow was woken by its own done
       record, and any newer packet of that flow is deferred behind it, so the
       flow is never busy when the entry's flow record returns. The entry is
       then removed, and the removal overwrites the flag. In any other cycle
       the inverted bit clears a flag that is already clear, because a set
       flag on entry 0 makes entry 0 the one issued.
   * - ``context_file.sv:205``, ``refill_clear[1]`` stuck at 0 (partition 2,
       lane 1, context 4)
     - Half 1 stays marked filled while its refill is outstanding, which shows
       only if the context comes back to half 1 before the refill lands. The
       context needs 16 lookups, at least 64 cycles, to cross half 0. A debug
       copy of the bench that read the contexts' signals (not kept in the
       repository) saw refills of at most 29 cycles in the workload, stalls,
       updates and order runs, and in the workload, stalls and order runs no
       context ever reached a half whose refill was outstanding. The
       partition grants refill requests to its contexts in turn, and a wait
       of 64 cycles would need most of the other 23 contexts of partition 2
       to hold requests while this one scans alone at full rate, with the
       ingress writing and the other partitions reading the same buffer
       macro. The bench's traffic does not build that, and no directed case
       can aim it at this one context of 96.
   * - ``match_merge.sv:127``, ``fifo_count[6]`` stuck at 0 in
       ``fifo_count != 128``
     - The compare changes only at a count of 192, and the count never
       exceeds 128. The mutant is equivalent.
   * - ``reset_sync.sv:17``, ``stage1_n`` stuck at 1 in the control reset
       synchroniser
     - The control domain leaves reset on the third ``ctrl_clk`` edge after
       the release instead of the fourth, so its registered readies can rise
       one cycle earlier. A block that leaves reset on the fourth edge and
       drives a combinational ready shows exactly the same ports, and the
       specification allows both, so the bench does not fix the cycle at which
       the readies may rise.
   * - ``lookup_partition.sv:599``, ``|request_taken`` stuck at 1 (partition
       1, ``fill_req_word``)
     - The partition's ``fill_req_`` fields load in every cycle, not only with
       a request, so they change while ``fill_req_valid`` is low. The top
       registers them beside ``fill_req_valid`` and queues them only with it,
       and the specification gives the fields a meaning only with the valid.

The partition's own mutation run (``signoff/lookup_partition.toml``) draws
from ``lookup_partition`` as the top's bench tests it in place. Its four
survivors show nothing at the top's ports either:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``lookup_partition.sv:564``, ``request_lane == lane`` inverted for
       lane 0's refill arbiter; ``lookup_partition.sv:590``, ``request_turn``
       stuck at 1; ``round_robin_arbiter.sv:35``, lane 0's refill arbiter
       advancing in every cycle
     - Each changes only which context's refill request leaves the partition
       first: lane 1's requests go before lane 0's, or lane 0's round-robin
       pointer moves at other times. Every request is still sent with the
       same fields, and the partition sends one every two cycles, four times
       what its two lanes ask for while they scan. The interface gives no
       order among requests, so only the cycle at which a context starts or
       resumes scanning moves. The workload's slowest partition scans 1,721,
       1,732 and 1,722 bytes per 1,000 cycles under the three mutants, against
       1,745 without them and the 1,600 required.
   * - ``table_write.sv:144``, ``cfg_valid`` stuck at 1 in the load of
       ``M0[2]``
     - The row loads from the registered ``cfg_wdata`` whenever the bus holds
       a write to ``M0[2]``, with or without ``cfg_valid``. The top changes
       ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` only in the cycle in
       which it raises ``cfg_valid`` and holds them in between, so an extra
       load repeats the data of the write just taken. Before the first access
       the bus holds its power-up value, and every table load writes the
       masks before it sets ``CTRL.enable``. The partition interface gives the
       fields a meaning only with the pulse.

Run times
---------

The ten runs take 28.0 s of simulation together, measured as Verilator's CPU
time in the sign-off bench run. The issue order phase adds 7,782 cycles to the
``order`` run, which makes the ten runs 1.6% longer in cycles:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
   * - ``+test=workload``
     - 98,946
     - 5.6
   * - ``+test=directed``
     - 25,728
     - 1.5
   * - ``+test=ordering``
     - 20,144
     - 1.0
   * - ``+test=stalls +seed=1``
     - 44,624
     - 2.4
   * - ``+test=core_reset +seed=2``
     - 52,498
     - 2.8
   * - ``+test=ctrl_reset +seed=3``
     - 39,146
     - 2.1
   * - ``+test=both_reset +seed=4``
     - 43,732
     - 2.5
   * - ``+test=updates +seed=5``
     - 55,102
     - 3.3
   * - ``+test=hash +seed=6``
     - 74,700
     - 4.2
   * - ``+test=order +seed=7``
     - 50,086
     - 2.7

What is not checked
-------------------

- The partition and lane fields of a record are checked only for consistency
  within a packet, because the specification leaves the choice to the block.
- Buffer occupancy and active contexts are not visible at the ports, so the
  workload run prints only packets finished and records taken.
- The exact cycle at which a table write starts to apply to lookups is not
  visible at the ports. The bench checks only that moves are invisible and
  that writes take effect.
- Writes to read-only registers are checked for no effect only; the
  specification gives no response code for them.
- Table-space words that the partition map does not list are not accessed,
  because the specification does not say whether they give DECERR.
- A zero-length packet is sent only with the flow-start bit clear, and no
  oversize packet also has a malformed ``s_axis_tkeep``, because the
  specification does not settle those combinations.
- Scan shift and test mode are not exercised; ``scan_en`` and ``test_mode``
  stay 0.
