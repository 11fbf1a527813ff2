firefinch-dfa verification
==========================

The top level is verified by one self-checking testbench,
``tb/firefinch_dfa_tb.sv`` with its run and case files
``tb/firefinch_dfa_tb_runs.svh`` and ``tb/firefinch_dfa_tb_cases.svh``. It is
written from the firefinch-dfa interface document and drives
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
packet arrive in byte order and each exactly once. Bits 22:16 must be 0.
Records of different packets may interleave, as the specification allows. At
the end of a run every packet must have given all its records, ``PACKETS``
must reach the count of packets sent, and ``STATUS`` must read idle.

Partition and lane fields
~~~~~~~~~~~~~~~~~~~~~~~~~

The firefinch-dfa interface (Match records) gives bits 25:24 as the partition
that scanned the packet and bit 23 as the lane of that partition. Neither it
nor the firefinch-dfa specification says how the block picks them. The
specification (Top level) names lane choice as work of the ``dispatcher`` and
says no more. No packet therefore has a partition and lane that the bench
could predict, and the bench does not predict one. It masks bits 25:23 when it
compares a record with the reference, and it checks everything that the two
documents do state about the fields.

.. list-table::
   :header-rows: 1

   * - statement
     - check
   * - one partition and one lane scan a packet
     - every record of a packet carries the partition and lane of its first
       record
   * - ``BYTES[p]`` counts the bytes that partition ``p`` scanned
     - ``BYTES[p]`` covers the packets whose records name ``p``, and what it
       counts beyond them adds up exactly to a set of whole packets that
       showed no record. The four counters add up to the bytes sent.
   * - a lane has ``CONTEXTS_PER_LANE`` contexts and a packet holds one from
       dispatch to its done record
     - no lane has more than 12 packets open at once, where a packet is open
       from its first record to its last
   * - a partition's lookups follow the picker's order (specification,
       State loop)
     - the tracer phase of ``order`` sorts each partition's records into its
       lanes by the lane bit and judges each lane's issue order

The occupancy count relies on the records of one partition keeping their
order through the match queue, the skid buffer and the FIFO, which the
tracer phase also relies on. A packet is counted open only while records of
its own are still due, so the count is a lower bound of the contexts in use
and never fails a correct block. The crowd of the ``order`` run reaches 12 in
a lane, so a lane bit stuck at one value fails there. Packets that show no
record are not placed in a partition at all, which is why ``BYTES`` is exact
only up to a choice among them.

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
     - six draws of the workload that the specification's Budgets describe,
       each with its own table, masks and flows, after a core reset;
       payload in every cycle and ``m_axis_tready`` always high
     - every record of every draw exactly once against the reference and
       ``expect.hex``; the counters; each partition's rate in each draw, at
       most 2,000 bytes per 1,000 cycles; prints ``FIGURE
       partition_bytes_per_kcycle``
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
     - records of uncut packets; a cut write answered OKAY took effect whole,
       one answered SLVERR had no effect;
       a cut read answers SLVERR with data 0 or OKAY with the entry, never the
       data of the read before it; SLVERR and read data 0 during the reset;
       ``STATUS.sweep``, ``CTRL`` and counters cleared; the table survives
     - R7, R8
   * - ``+test=ctrl_reset +seed=3``
     - ``ctrl_rst_n`` for 8 ``ctrl_clk`` cycles at random points of bucket and
       register writes, with traffic running; an access in the first cycle
       after each release; nine writes of ``STASH[3]`` and ``START_STATE[3]``
       and bucket reads presented for one edge with the readies low, then
       withdrawn in a control reset
     - the cut access took effect whole or not at all, and not at all
       without its handshakes; a withdrawn access left the register and
       ``STAGE[0..3]`` unchanged; the first access is answered OKAY; the
       traffic is untouched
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
       read-backs while packets are scanned; malformed and oversize packets,
       and 2,200-byte packets with a bad ``s_axis_tkeep`` on beat 4, on the
       discarded beat 66 or in the discarded last beat; a read of
       ``START_STATE[1]`` offered among back-to-back writes; a burst whose
       first beat lands on an odd ``clk`` cycle
     - every byte's transition against the reference; all eight stash
       entries, four root entries and three buckets read back from each
       partition; DECERR, SLVERR and no effect for holes, partial strobes and
       read-only counters; counters exact over the window; each bad
       2,200-byte packet adds 1 to ``OVERSIZE`` and 1 to ``MALFORMED``; the
       read taken after at most one write, with the right data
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
   * - ``+test=reset_sweep +seed=8 +verilator+rand+reset+2``
     - both resets at their minimum lengths (16 ``clk`` and 8 ``ctrl_clk``
       cycles) from random register contents; then each reset in turn,
       at its minimum length, asserted in each ``clk`` cycle from six cycles
       before a request is presented to the cycle that takes its response,
       for a ``START_STATE`` write, a bucket write, a stash write, a ``ROOT``
       write, a hash mask write, a bucket read into the staging registers, a
       ``ROOT`` read and a ``START_STATE`` read; traffic before and after
     - the start state is not all zeros; each swept access
       answers OKAY or SLVERR, or is cut; an access answered OKAY took
       effect whole, one answered SLVERR or withdrawn before its handshakes
       had none, the entry and ``STAGE[0..3]`` unchanged; a bucket holds the
       old or the new entries whole; a read answers OKAY with the entry or
       SLVERR with data 0; each mask write refused under a core reset is
       repeated on every row of ``M0`` and ``M1`` with the same rule; the next
       access after each release is answered correctly;
       records, counters and ``STATUS`` of the traffic
     - R7, R8, resets at every step of the crossing
   * - ``+test=refill +seed=1``
     - ``m_axis_tready`` held low behind marker packets, 89 packets placed
       while every partition is stalled, one context alone with short
       fillers in lane 1 of partition 2, the free lines taken by packets
       deferred behind its flow, then two packets of 2,048 bytes 646 cycles
       after the release; once the target's records are in, a core reset of
       16 cycles and 20 more packets
     - every record of the target against the reference within 2,000
       cycles, that the target and its fillers ran in lane 1 of partition 2,
       the state after the reset, then every record and the counters
     - a refill held by ingress writes while its context reaches the half
       being refilled

Only uncut packets are held to all their records. A packet that a core reset
cuts, or whose beats were still arriving, need only give a prefix of its
records before the reset takes effect. After the reset, flow states, sequence
numbers and counters start again from 0.

The ``refill`` run holds a context's refill long enough for the context to
reach the window half being refilled. A refill read waits while ingress
writes its buffer macro, and a context alone in its lane reads half 1 about
61 cycles after asking for the refill. The one-byte marker packet leaves the
only free context in lane 1 of partition 2, so the first packet of the crowd
goes there. The lanes then tie, and each tie goes to the lane after the one
last sent to, so the rest go round the lanes until every context is busy.
The target, the fifth packet sent to that lane, takes its context 4. With
the stream stalled, the 96-byte
packets of the crowd each get a recycled line and two fresh ones, the second
in macro 0, and free that line on reaching offset 31. After the release the
burst writes macro 0 for 58 cycles in a row while the target asks for its
refill. In a debug copy of the bench (not kept in the repository) the target
asked in cycle 33,679, read half 1 in cycle 33,740 and got the refill's word
2 in cycle 33,744. The delays are exact for seed 1 and the current RTL, and
the debug copy caught the mutant with burst delays from 642 to 651 cycles. A
change to the line allocator, the dispatcher, the fill arbitration or the
issue timing will need them tuned again. The run then fails its own check
that the target and its fillers ran in lane 1 of partition 2, or passes
without reaching the case, since it does not measure the refill itself.

The random runs only change tables in ways whose outcome does not depend on
timing: a cuckoo or stash move is made only for a key that stands once in the
table and is written to its new place before the old one is cleared, root
rewrites change only the bits that the root ignores, and probe writes cut by a
reset use states that no packet reaches.

Throughput figure
-----------------

The workload run has six draws, the generator's seeds 1 to 6, fixed before
any of them was simulated. Each draw's case holds at least 264 KB of payload,
more than eight lanes and a full buffer can take before its window closes, so
the payload cannot run out inside the window; the run fails if it does. In
each draw the run reads ``BYTES[0..3]`` 6,000 cycles after the payload starts
and again on the ``ctrl_clk`` edge 24,000 cycles after the first reads.
Each partition's window runs from the ``clk`` cycle after the address
handshake of its first read to the same point of its second read.
``ctrl_clk`` rises on the even ``clk`` cycles, counted from the first edge,
so both ends are odd cycles, and the window is 24,000 cycles. The figure is
the lowest partition's bytes per 1,000 cycles over all six draws, and the
specification requires at least 1,600.

The partition's sign-off in the clean ``make signoff`` run of commit e1a11fc
read these figures in its bench check (bytes per 1,000 cycles), and the
top's bench check on the same commit printed the same figure:

.. list-table::
   :header-rows: 1

   * - draw
     - partition 0
     - partition 1
     - partition 2
     - partition 3
     - lowest
   * - ``workload/1``
     - 1,713
     - 1,701
     - 1,726
     - 1,704
     - 1,701
   * - ``workload/2``
     - 1,678
     - 1,692
     - 1,717
     - 1,690
     - 1,678
   * - ``workload/3``
     - 1,688
     - 1,665
     - 1,698
     - 1,682
     - 1,665
   * - ``workload/4``
     - 1,700
     - 1,695
     - 1,713
     - 1,697
     - 1,695
   * - ``workload/5``
     - 1,716
     - 1,736
     - 1,709
     - 1,735
     - 1,709
   * - ``workload/6``
     - 1,739
     - 1,733
     - 1,738
     - 1,742
     - 1,733

The figure is 1,665, from partition 1 in draw 3.

The draws leave some points of the description to the generator: 224 states
over a random alphabet of 32 bytes, which gives 95% of the payload bytes, a
root row with random next states that never accepts, and random start states.
The stash stays empty in these draws, and about half the lookups fall to the
root.

Running the bench
-----------------

You run the bench through sign-off, which builds it with Verilator
(``--binary --timing``) and runs every entry of ``bench.plusargs`` in
``design.json`` with ``+period_ns=1.111`` added::

    signoff run signoff/firefinch_dfa.toml --only design,bench

The ``reset_sweep`` entry carries ``+verilator+rand+reset+2``, which makes the
Verilator build start every register and memory from random contents. The run
checks two unreset output registers at time 0 and fails if they read all
zeros, Verilator's start without the option, so the entry cannot lose it
unnoticed. All ones is allowed, because sign-off's gate simulation also runs
every bench run from all ones (the first top sign-off with this run failed it
there).

The bench drives every input of the block on a clock edge and applies it to
the port 100 ps later, as an input delay. Driven in the same time step as the
edge, an input change reached some registers of the synthesis netlist before
that edge and others after it in Verilator's gate simulation: the control
registers' read ready took a new ``s_axil_arvalid`` while their state bits did
not, the read was lost, and every run stopped at the watchdog. The RTL, where
both sit in one block, and the final netlist did not show it.

Each run prints its progress and ends with ``BENCH PASS``, or prints each miss
as ``ERROR cycle N`` with the first wrong record and then ``BENCH FAIL``. The
bench stops after 20 errors. Its watchdog ends a run after 300,000 cycles, and
a drain that leaves packets open after 60,000 cycles lists them.

Runs that fail on the current RTL are listed in ``tb/pending`` with the
observed failure.

Mutation and coverage
---------------------

You run the bench, its mutants and its coverage together through sign-off,
and the partition's mutants through the partition's own configuration::

    signoff run signoff/firefinch_dfa.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/bench
    signoff run signoff/lookup_partition.toml --only mutants -j 3

Sign-off writes each mutant into one flattened copy of the top,
``mutants/mutated.v`` in its output folder, where the plusarg
``+signoff_mutant=N`` switches on mutant ``N``. ``mutants/mutants.csv`` lists
each mutant's place, change and verdict, and ``mutants/runs/N.log.cmd``
repeats its last run.

The top's figures below come from sign-off's ``bench``, ``mutants`` and
``coverage`` checks run on commit c9a921d (the RTL of e71cc23), the
partition's from its ``mutants`` check with the testbench of commit 309181a
and its coverage with that of c9a921d. The partition's run takes its run list
from the partition's own design file, which has the same twelve runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - mutants drawn over all modules
     - 27 of 30 caught (90%)
     - 85%
   * - mutants in control logic
     - 19 of 20 caught (95%), one more proved equivalent
     - 70%
   * - partition mutants drawn over all modules
     - 30 of 30 caught (100%)
     - 85%
   * - partition mutants in control logic
     - 17 of 20 caught (85%), one more proved equivalent
     - 70%
   * - lines
     - 969 of 969 (100%)
     - 90%
   * - branches
     - 383 of 384 (99.7%)
     - 90%
   * - partition lines
     - 361 of 361 (100%)
     - 90%
   * - partition branches
     - 149 of 149 (100%)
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
   * - ``context_file.sv:205``: ``refill_clear[1]`` stuck at 0 in partition
       2, lane 1, context 4, so half 1 stays marked filled while its refill
       is outstanding
     - the held refill (``refill``)
   * - ``table_write.sv:144``: ``cfg_valid`` stuck at 1 in the load of
       ``M0[2]``, so the row takes a write that the bridge abandoned when a
       core reset began in its issue cycle
     - the refused mask writes repeated on every row (``reset_sweep``)

Surviving mutants
~~~~~~~~~~~~~~~~~

Four of the top's mutants survive the bench. Three were taken to a proof.
One was proved, and the other two were proved for every input sequence that
holds ``test_mode`` low, one of them differing with it high.
``tests/mutants/prove.py`` repeats each proof from the RTL::

    python3 tests/mutants/prove.py match_merge_fifo_count --out build/proofs
    python3 tests/mutants/prove.py partition_fill_word --out build/proofs --seconds 2400
    python3 tests/mutants/prove.py partition_fill_word_split --out build/proofs
    python3 tests/mutants/prove.py dispatcher_wake_memories --out build/proofs

The script rebuilds the mutant as sign-off describes it, in a copy of the
mutated file or, for a mutant that sign-off put into one instance, on the
flattened netlist. It reads both designs as sign-off reads them, builds a
Yosys miter of the two at the ports of the named module and asks ABC's
``dprove`` whether any input sequence from a start of zeros, as in
sign-off's own proofs, tells them apart. The clocks are free inputs shared by
both sides, and the clock gate cell is modelled as a latch and an AND gate.
Every SRAM macro becomes ports of the miter: its pins are compared like
outputs and its read data is one free input to both sides, so the result
holds for any memory contents. It prints ``PROOF PASS`` or ``PROOF FAIL``. A
proof at the ports of ``match_merge``, which stands once in the top, covers
the top's ports too, because the rest of the top is the same on both sides.

A split proof runs its parts in turn and passes only if each part passes.
Its parts can wrap both sides before the miter: a masked output is compared
only while a valid output has a given level, a relaxed input is a free input
of the mutated side while a valid input has a given level, and a tied input
is held at a constant on both sides. A part may also read the top with its
hierarchy and list every instance port and top port on given wire bits.

.. list-table::
   :header-rows: 1

   * - mutant
     - status
     - evidence
   * - ``match_merge.sv:127``, ``fifo_count[6]`` stuck at 0 in
       ``fifo_count != 128``
     - proved equivalent
     - ``prove.py match_merge_fifo_count`` gave ``PROOF PASS`` in 3 s on
       the working tree of commit e4e2e37 (``dprove``: networks are
       equivalent). The compare changes only at a count of 192, and the count
       never exceeds 128.
   * - ``lookup_partition.sv:599``, ``|request_taken`` stuck at 1 in the
       load of ``fill_req_word`` (partition 1)
     - proved equivalent with ``test_mode`` low; not equivalent with
       ``test_mode`` high
     - ``prove.py partition_fill_word --seconds 2400`` built the miter at the
       top's ports (113,154 latches, 859,018 AND nodes) on the working tree
       of commit e4e2e37. BMC found no difference in 20 cycles, and
       ``dprove`` ended at its 2,400 s limit without a result, so the script
       printed ``PROOF FAIL``.

       ``prove.py partition_fill_word_split`` gave ``PROOF PASS`` in 517 s on
       the working tree of commit 808d397, from three parts that each printed
       ``PROOF PASS``:

       - ``partition_fill_word_fanout`` (8 s) reads the top with its
         hierarchy. Bits 3:2 of ``fill_req_word`` meet two ports only, the
         output of ``u_partition_1`` and the input of ``u_packet_buffer``.
         Neither module can take parameters from the top.
       - ``partition_fill_word_ports`` (88 s) puts the mutant into
         ``lookup_partition`` read on its own (20,584 latches, 166,724 AND
         nodes). ``dprove``: networks are equivalent, with every output and
         macro pin compared in every cycle and ``fill_req_word`` compared
         while ``fill_req_valid`` is high.
       - ``partition_fill_word_buffer`` (421 s) reads ``packet_buffer`` twice,
         gives the second copy a free ``fill_req_word[3:2]`` in every cycle
         in which ``fill_req_valid[1]`` is low, and holds ``test_mode`` low on
         both (19,377 latches, 120,862 AND nodes). ``dprove``: networks are
         equivalent, found by PDR after induction left it undecided.

       The mutant's partition therefore matches the original at its ports
       except in ``fill_req_word`` while ``fill_req_valid`` is low, and the
       buffer, the only reader, gives the same outputs whatever the field
       holds then. All other logic of the top is the same on both sides, so
       no input sequence that holds ``test_mode`` low tells the tops apart.
       The result rests on the same start of zeros, clock model and free
       macro read data as the other proofs.

       Test mode opens the clock gates of the buffer's request queue
       entries, so every entry takes ``request_in``, field included, in every
       cycle. The mutant's field falls to 0 in the cycle after a request
       while the original holds it, so a queued request can leave with
       another word. ``prove.py partition_fill_word_buffer_test_mode``, the
       buffer part with ``test_mode`` free, prints ``PROOF FAIL``:
       ``dprove`` finds a difference at the buffer's ports in frame 54.
       A debug copy of the bench (not kept in the repository) raised
       ``test_mode`` for one ``clk`` cycle in every cycle after 65,000 that
       is a multiple of 101, with partition 1 built once as the original and
       once as the mutant. Both runs fail the bench, as test mode upsets the
       whole core, and after 19 pulses ``s_axis_tready`` differs in cycle
       66,877, with every earlier port value and pulse the same. Without the
       pulses the two port traces match over all 98,947 cycles of
       ``workload``.
   * - ``dispatcher.sv:337``, bit 0 of ``~wake_match`` inverted
     - proved equivalent while ``test_mode`` is low
     - The change keeps the wake flag of deferred entry 0 set in the cycle
       that entry 0 itself is issued. Whether that matters depends on the
       flow records in the flow table's four 256x64 macros, so the proof with
       free read data cannot decide it.

       ``prove.py dispatcher_wake_memories`` reads the dispatcher and the
       flow table wired as in the top (``tests/mutants/flow_dispatch.sv``),
       once as the original and once as the mutant, and SBY (yosys-smtbmc
       with Yices) proves them equal by 2-step induction. The four macros
       are ``models/fakeram_256x64.sv``, kept as memories that the solver
       holds as arrays. Both sides read one copy of each, which the original
       writes, and the run asserts in every cycle that the mutant drives the
       same macro pins, so the shared copy holds what the mutant's own
       macros would. Both sides start in one state, either all flops at zero
       or any state with ``rst_n`` low in the first cycle, and the macro
       contents start free. ``test_mode`` is held low and every other input
       is free in every cycle, which allows more than the top can drive. The
       clock gates become flop enables.

       The same run proves the invariants that carry the induction
       (``tests/mutants/wake_invariants.svh``): every output, macro pin and
       flop of the mutant equals the original's, except bit 0 of
       ``deferred_wake``, which may be set in the mutant only while entry
       0's own flow update is in flight. That update reads its record idle,
       because a woken entry's flow record is idle unless its done update
       is in flight, and no other update of a woken flow can be issued.
       Without the invariants on woken entries the induction fails. The run
       printed ``PROOF PASS`` in 223 s on the working tree of commit
       f5b8673. With ``test_mode`` free the question was not decided: BMC
       without the invariants found no difference in 10 cycles and stopped
       at its 2,000 s limit in the 11th.
   * - ``reset_sync.sv:17``, ``stage1_n`` stuck at 1 in the control reset
       synchroniser
     - surviving, not equivalent
     - The control domain leaves reset on the third ``ctrl_clk`` edge after
       the release instead of the fourth, so an access presented at the
       release is taken one ``ctrl_clk`` cycle earlier. This is visible at
       the ports, so no proof can exist. A block that leaves reset on the
       fourth edge and drives a combinational ready shows the same ports,
       and the specification allows both, so the bench fixes no cycle at
       which the readies rise. The reset sweep does not catch it.

The partition's own mutation run (``signoff/lookup_partition.toml``) draws
from ``lookup_partition`` as the top's bench tests it in place. The run named
above left three survivors, none taken to a proof, and they stay as
surviving, with these arguments and measurements. The lost reset of a
context's ``byte_valid_q`` (``context_file.sv:170``) was proved equivalent by
sign-off: the flag is read only with the context busy, and the dispatch that
makes it busy also clears it.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``lookup_partition.sv:564``, ``request_lane == lane`` inverted for
       lane 0's refill arbiter; ``lookup_partition.sv:590``, ``request_turn``
       stuck at 1; ``round_robin_arbiter.sv:35``, lane 0's refill arbiter
       advancing in every cycle
     - Each changes only which context's refill request leaves the partition
       first. These are not equivalent at the ports, since a context starts
       or resumes scanning in another cycle, but the interface gives no order
       among requests. With release 1.1's RTL and its single workload case,
       the slowest partition scanned 1,721, 1,732 and 1,722 bytes per 1,000
       cycles under the three mutants, against 1,745 without them and the
       1,600 required; they were not measured on the six draws.

Checks seen failing once
~~~~~~~~~~~~~~~~~~~~~~~~

Each check added with the reset sweep and the partition and lane fields, and
the proof script, was run once on a bad input in a scratch copy and failed.
The parts of the split proof take their bad inputs from the script's
``control_`` entries:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - lane occupancy
     - the bench clears bit 23 of every record it takes (``order``)
     - ``partition 0 lane 0: packet 157 (seq 157) is the 13th packet open in
       a lane of 12 contexts``
   * - ``BYTES`` made of whole packets
     - each packet without a record counted one byte longer (``directed``)
     - ``BYTES[0] reads 2213, 32 over the packets seen there, which no set of
       the 7 packets without a record adds up to``
   * - random start
     - ``reset_sweep`` run without ``+verilator+rand+reset+2``
     - ``registers start at 000000000000000000000000, not from a random
       state``
   * - swept register write
     - the old value expected after a write answered OKAY
     - ``START_STATE[13] reads 000006a3 after a write of 000006a3 answered
       OKAY``
   * - swept table read
     - data other than 0 expected with SLVERR
     - ``table read of 5688 answered SLVERR with data 00000000``
   * - ``prove.py``
     - the mutant of ``match_merge.sv:127`` replaced by an inverted compare
     - ``dprove``: output asserted in frame 5, networks are not equivalent,
       ``PROOF FAIL``
   * - ``prove.py dispatcher_wake_memories``
     - ``control_wake_memories_first_only``: the wake flags cleared for entry
       0 only, compared at the outputs and macro pins without invariants
     - SBY base case: ``descriptor_take`` differs in step 14, ``PROOF FAIL``
       (645 s)
   * - ``prove.py dispatcher_wake_memories --seconds 20``
     - the same proof with too little time
     - SBY status ``TIMEOUT``, ``PROOF FAIL``, exit code 1
   * - ``prove.py partition_fill_word_fanout``
     - ``control_fanout_disp_lane``: ``disp_lane`` named with one reader,
       ``u_partition_1``
     - four readers listed, ``u_partition_0`` to ``u_partition_3``,
       ``PROOF FAIL``
   * - ``prove.py partition_fill_word_ports``
     - ``control_ports_mask_low``: ``fill_req_word`` compared while
       ``fill_req_valid`` is low
     - ``dprove``: output asserted in frame 15, networks are not equivalent,
       ``PROOF FAIL``
   * - ``prove.py partition_fill_word_ports``
     - ``control_ports_word_inverted``: a mutant that loads the inverted word
       with a request
     - ``dprove``: output asserted in frame 13, networks are not equivalent,
       ``PROOF FAIL``
   * - ``prove.py partition_fill_word_buffer``
     - ``control_buffer_relax_high``: the field free while
       ``fill_req_valid[1]`` is high
     - ``dprove``: output asserted in frame 7, networks are not equivalent,
       ``PROOF FAIL``

Run times
---------

The twelve runs take 113 s of Verilator CPU time together in sign-off's
bench check of commit e1a11fc on this machine (``signoff run
signoff/firefinch_dfa.toml --only bench --record -j 3``), beside a layout
run; sign-off printed 113 s for the runs in all. Sign-off notes that runs
over 40 s together slow gate simulation and mutants. The workload run's six
table loads are most of its time. Each run's cycles and CPU seconds in that
check:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
   * - ``+test=workload``
     - 664,262
     - 59.8
   * - ``+test=directed``
     - 28,588
     - 3.2
   * - ``+test=ordering``
     - 22,940
     - 1.7
   * - ``+test=stalls +seed=1``
     - 49,100
     - 4.6
   * - ``+test=core_reset +seed=2``
     - 55,816
     - 5.0
   * - ``+test=ctrl_reset +seed=3``
     - 43,500
     - 4.7
   * - ``+test=both_reset +seed=4``
     - 50,556
     - 4.2
   * - ``+test=updates +seed=5``
     - 69,030
     - 7.7
   * - ``+test=hash +seed=6``
     - 81,922
     - 7.1
   * - ``+test=order +seed=7``
     - 56,598
     - 4.8
   * - ``+test=reset_sweep +seed=8 +verilator+rand+reset+2``
     - 81,702
     - 6.5
   * - ``+test=refill +seed=1``
     - 36,788
     - 3.2

What is not checked
-------------------

- Which partition and lane scan a given packet is checked only in the
  ``refill`` run, for its target and fillers, against the lane choice that
  the interface gives (Scanning). Elsewhere the bench checks only what the
  interface states about the fields (Partition and lane fields).
- The cycle in which an AXI4-Lite ready first rises after a reset is not
  checked beyond the reset window, because the specification allows a
  combinational ready. The ``reset_sync.sv:17`` mutant survives for this
  reason.
- Buffer occupancy and active contexts are not visible at the ports, so the
  workload run prints only packets finished and records taken.
- The exact cycle at which a table write starts to apply to lookups is not
  visible at the ports. The bench checks only that moves are invisible and
  that writes take effect.
- Writes to read-only registers are checked for no effect only; the
  specification gives no response code for them.
- Table-space words that the partition map does not list, and addresses
  with bit 1 or bit 0 set, are not accessed by the bench; the interface gives
  DECERR for both, and the reference model's tests hold the model to it.
- A zero-length packet is sent only with the flow-start bit clear.
- Scan shift and test mode are not exercised; ``scan_en`` and ``test_mode``
  stay 0.
