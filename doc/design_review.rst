Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. The table keeps each fault that was shown, its
fix and the test or run that covers it. Rows R1 to R12 come from the first
review of the plan and rows S1 to S5 from a second one. A row is closed only
when its test or run has been seen to pass in this project; the status column
says where that stands.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 24 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - high
     - With one bank bit per way, the lanes pair only on complementary bank
       pairs (one chance in four). About 4.8 active packets a lane then give
       1.40 to 1.55 bytes per cycle per partition against 1.6.
     - One bank bit (bit 8 of the way-0 hash) for both ways, so lanes pair on
       opposite bits. Lines are freed as soon as they are delivered.
     - ``model/cycle_model.py`` (1.686 with per-line allocation, 1.651 with
       two-line segments, runs/cycle_model.rst); bench run ``workload``,
       figure ``partition_bytes_per_kcycle`` at least 1600
     - closed: the model gives 1.686 and the bench 1,745 per 1,000 cycles
   * - R2
     - medium
     - P needs the current byte for the root address and R needs it for the
       compare, but the context kept only the rows, and the window read in P
       fetches the next byte's word.
     - H writes the next byte into the context and P carries it to R.
     - bench run ``directed`` (two contexts in one state, different bytes,
       one bucket), checked against the model
     - closed: bench passes
   * - R3
     - medium
     - Banks and root tables are single-port. A root write meets a lookup's
       read, and a bucket read-back has no slot.
     - A root or stash write takes a pick cycle from every lookup; a bucket
       access takes the pick cycle of its bank's class.
     - bench run ``updates`` (writes and read-backs under traffic, every
       transition against the bench's reference)
     - closed: bench passes
   * - R4
     - medium
     - A cuckoo move writes the new bucket and then clears the old one. With
       duplicates forbidden, either order loses the key for some lookups.
     - Identical duplicates are allowed and the hit order resolves them.
     - bench run ``updates`` (moves under traffic)
     - closed: bench passes
   * - R5
     - medium
     - A ``ctrl_clk`` flop sees every other ``clk`` cycle, so counters read
       half and a request held for a ``ctrl_clk`` period is taken twice.
     - Counters on ``clk``; requests and responses cross as toggles with held
       data, so each is taken exactly once.
     - bench run ``updates`` (counters over a window from an odd cycle, one
       write one effect, back-to-back read-backs)
     - closed: bench passes
   * - R6
     - medium
     - Registered valid and ready at the partition boundary see a stop two
       cycles late, so two match records are lost and later repeated.
     - Credits on every partition stream; the match queue stops lookups
       early enough for the lookups in R, M and H.
     - bench run ``stalls`` (random stalls and a 1,000-cycle stop, every
       record exactly once)
     - closed: bench passes
   * - R7
     - medium
     - A core reset alone cleared the masks and stash while the banks kept
       their entries, so lookups fell to the root. A posted table write in
       flight was dropped with OKAY.
     - Table configuration is not reset by ``rst_n``, scanning waits for
       ``CTRL.enable``, and a core reset ends an outstanding table access
       with SLVERR.
     - bench runs ``core_reset`` and ``both_reset``
     - closed: bench passes
   * - R8
     - medium
     - A port's ready came from a synchronous-reset flop, so at the edge
       where an asynchronous reset took effect one beat was accepted and
       lost.
     - Every ready and outgoing valid is gated by the domain's synchronised
       reset.
     - bench runs ``core_reset``, ``ctrl_reset`` and ``both_reset`` (resets
       at random offsets, no handshake in reset)
     - closed: bench passes
   * - R9
     - medium
     - A 30 um south strip gives about 546 horizontal tracks at half use on
       M4 and M6 against about 640 wires, and a FIFO in the strip blocks M1
       to M4.
     - Strip height derived from the bus list (about 45 to 50 um); the match
       FIFO moved into the spine.
     - global route of the top with the partition abstracts, congestion
       report committed under runs/
     - closed: no overflow, 44.4% of the strip's M4 and M6 tracks at the busiest cut (runs/firefinch_dfa_place.rst)
   * - R10
     - medium
     - With every bank R0 or MY, the upper pair's address pins lay about
       190 um from the lane logic, 50 ps more than the P budget.
     - Way 0's pair R0 and MY in the lower half, way 1's pair MX and R180
       above it, lane logic where the address pins meet.
     - placed timing at SS to every bank ``addr_in``, in the partition's
       placement record
     - closed with a changed fix: the router cannot reach the pins of MY
       macros, so the banks are MX (east) and R180 (west), with way 0's
       address pins about 84 um below the lane logic. Placement at SS gives
       +165.0 to +243.5 ps at the eight macros' address pins (the banks'
       +201.3 to +226.6 ps), and the routed partition +101.5 ps setup in
       sign-off (runs/lookup_partition_route.rst)
   * - R11
     - medium
     - Partition signal pins on M6 along the south edge, where M6 is
       horizontal and carries the power straps.
     - Signal pins on M5 along the south edge; supply pins stay on M6.
     - ``scripts/check_floorplan.py`` on the placed partition
     - closed: the check passes on the placed partition
   * - R12
     - medium
     - Four chains of 1,200 flops hold 4,800 flops, but 24 contexts a lane
       give 5,300 to 5,900.
     - Chain count per level is ceil(flops / 1,200) from the synthesised
       netlist.
     - ``scripts/check_floorplan.py`` chain check; scan shift simulation
     - closed: 5,402 flops in 5 chains, check and shift simulation pass
   * - S1
     - high
     - ``rst_n`` falls just before a ``clk`` edge while a start state or a
       flow record is written. The synchroniser's output falls at once and
       feeds synchronous-reset logic, so some flops see the reset at this
       edge and others one cycle later, and a write strobe can survive while
       its address clears.
     - Two plain flops after each synchroniser; every synchronous reset and
       port gate of the domain is taken from the second, and the minimum
       reset lengths include them.
     - ``rtl/reset_sync.sv``; bench runs ``core_reset`` and ``both_reset``
       (start states and tables survive resets asserted at random offsets)
     - fixed in the RTL; bench passes
   * - S2
     - medium
     - A1 of flow A is scanned and A2 waits in the deferred queue. A1 ends
       and clears busy, and A3 at the head of the descriptor queue finds the
       flow free and is sent before A2.
     - A descriptor also waits while the deferred queue holds a packet of its
       flow, and deferred packets of one flow leave oldest first.
     - bench run ``order``; model case ``ordering``
     - closed: bench passes
   * - S3
     - medium
     - Software clears the enable bit in mid-traffic and writes new masks.
       Active contexts keep rows from the old masks, read the wrong buckets
       and fall to the root, losing matches.
     - Clearing ``CTRL.enable`` stops dispatch while active packets finish;
       ``STATUS.idle`` reports that no context is busy, and a mask write
       outside that state gets SLVERR.
     - bench run ``hash``
     - closed: bench passes
   * - S4
     - medium
     - A chain stitched by location passes from a ``clk`` flop to a
       ``ctrl_clk`` flop. With the tester's two clock edges 200 ps apart, one
       bit of the chain is lost, while timing with aligned clocks passes.
     - Flops on ``clk`` and ``ctrl_clk`` are stitched into separate chains.
     - ``make check-scan-clocks-firefinch_dfa`` (``scripts/check_scan_clocks.tcl``)
       traces each of the top's chains on the placed database; it passes on
       the placed top (nine chains on ``clk``, one of 96 flops on
       ``ctrl_clk``) and fails on ``tests/faults/scan_mixed_clocks.tcl``
     - fixed
   * - S5
     - medium
     - The top's IR analysis loads each partition as a 1 mW macro, while its
       SRAMs alone draw 12 mW, so the top grid can exceed its 2% near the
       partitions while both levels pass.
     - Load each partition at the top with the power of the partition's own
       sign-off run. The sign-off tool does this for a hardened block that
       the ``[power]`` table does not name, so the top's configuration gives
       ``lookup_partition`` no entry there.
     - the top's IR analysis: on the first routed top it loaded each
       partition at 42.9 mW and dropped 5.9% (VDD) and 3.6% (VSS) at their
       supply pins, which the grid of commit 06cdbc6 answers
       (runs/firefinch_dfa_signoff.rst); on the second routed top, with
       that grid, sign-off's IR check passed at 1.63% (11.4 mV)
     - closed
