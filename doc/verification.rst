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
       after the release; an 80-cycle reset with accesses inside it; traffic
       again after setting only ``CTRL.enable``
     - records of uncut packets; a cut write took effect whole or not at all;
       SLVERR and read data 0 during the reset; ``STATUS.sweep``, ``CTRL`` and
       counters cleared; the table survives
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
     - register map checks, then cuckoo moves, stash moves, root rewrites and
       bucket read-backs while packets are scanned; malformed and oversize
       packets; a burst whose first beat lands on an odd ``clk`` cycle
     - every byte's transition against the reference; read-backs; DECERR,
       SLVERR and no effect for holes, partial strobes and read-only counters;
       counters exact over the window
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
       and a third A3 sent either early or just after A1's last record
     - scan order A1, A2, A3 through the saved states' effect on the records
     - deferred queue order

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
