firefinch-dfa integration notes
===============================

This note is for you if you place firefinch-dfa in a chip. The ports, the
registers and the ordering rules are in the interface document
(doc/interface.rst), and the structure is in the specification
(doc/specification.rst).

Clocks
------

Drive ``clk`` at up to 900 MHz. ``ctrl_clk`` must come from the same source,
divided by two, with its rising edges on every other rising edge of ``clk``.
The block has no synchroniser between the two domains, because every path
between them is timed as a single-cycle path of ``clk``. A ``ctrl_clk`` that is
not synchronous to ``clk`` in this way is not supported. The insertion delay
of your ``ctrl_clk`` divider must be balanced against ``clk`` at the block's
ports within the clock uncertainty of 30 ps for setup and 8 ps for hold.

In shift mode both clock ports are driven at 100 MHz. Flops on the two
clocks sit on separate scan chains, so the tester may skew the two clock
edges.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - scan state, packet buffer, queues, counters, ``CTRL.enable``, flow
       records (by a sweep of 256 cycles after release)
     - hash masks, stash, start states, bank and root SRAMs
   * - ``ctrl_rst_n``
     - 8 ``ctrl_clk`` cycles
     - the AXI4-Lite handshake
     - everything on ``clk``

Both resets may be asserted at any time, alone or together, and need no
relation to the clocks. ``s_axis_tready`` stays low until the flow sweep
after a core reset has ended.

Software sequence
-----------------

1. Write the hash masks ``M0`` and ``M1``.
2. Write the staging registers and commit every one of the 1,024 buckets,
   empty ones included, since the bank SRAMs are not cleared by any reset.
3. Write the eight stash entries, invalid ones with the valid bit 0.
4. Write the 256 root entries and the 16 start states.
5. Set ``CTRL.enable``.

To change the hash, clear ``CTRL.enable``, wait until ``STATUS.idle`` reads
1, and repeat steps 1 to 5. Buckets, stash and root entries may be changed
at any time, and a cuckoo move must write the new bucket before clearing the
old one. After a core reset only step 5 is needed.

Every table write goes to all four partitions, so the four stay identical.
Reads come from the partition that ``READ_SELECT`` names.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
   * - 8:0
     - the top's flops on ``clk``
   * - 9
     - the top's flops on ``ctrl_clk``
   * - 10 + 5p to 14 + 5p
     - the five chains of partition ``u_partition_p``

Chains hold at most 1,200 flops. Every scan flop is an ASAP7 ``SDFHx*``
with an inverting output, so each chain inverts once per flop. Hold
``test_mode`` and ``scan_en`` at 1 while shifting and ``test_mode`` at 1 during
capture. The reset synchronisers are bypassed in test mode, so the tester
drives the resets directly.

Physical
--------

The block is a 2:1 rectangle. Both streams have their pins on the south
edge, the payload bits in the packet buffer's bit order
(``flow/firefinch_dfa/pin_order.txt``, written by ``scripts/floorplan_top.py``).
AXI4-Lite, clocks, resets and scan pins are on the west edge. Signals use M1
to M7, and M8 and M9 carry the supplies. Feed each rail from bumps on a
50 um grid, with the VSS grid offset by 25 um in x and y; the static drop
allowed inside the block is 2% at the top and 1% in each partition, measured
with the block's bumps as the only sources
(``flow/firefinch_dfa/power_sources.toml``).

Every port is driven and loaded as a ``BUFx4_ASAP7_75t_R`` with 5 fF. The
payload stream has 450 ps of the cycle outside the block, the match stream
500 ps, and AXI4-Lite 1,000 ps of the 2,222 ps ``ctrl_clk`` cycle.

Hand-off views
--------------

``make handoff-firefinch_dfa`` writes the views into ``build/handoff/firefinch_dfa``
from the routed top, with a ``MANIFEST`` of their checksums:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``firefinch_dfa.gds``
     - layout with the four partitions and the SRAM outlines merged in
   * - ``firefinch_dfa.lef``
     - abstract with pins and obstructions
   * - ``firefinch_dfa_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models, one corner each, written without input drivers and
       derates, so that you apply your own
   * - ``firefinch_dfa.v``, ``firefinch_dfa.spef``
     - routed netlist and its extracted parasitics
   * - ``firefinch_dfa_func.sdc``, ``firefinch_dfa_shift.sdc``
     - the constraints of each mode
   * - ``firefinch_dfa_model.sdc``
     - the functional constraints the timing models were written from
       (without ``set_driving_cell`` and ``set_timing_derate``)
   * - ``lookup_partition/``
     - the partition's netlist, SPEF, LEF, Liberty and constraints, for flat
       timing with ``read_spef -path`` on each instance

The target ran on the second routed top (runs/firefinch_dfa_route.rst) and
wrote every file above; the views carry that layout's open items, which the
README lists.

The constraints source the sign-off tool's ``sdc.tcl`` for the port budgets,
which count from the mean clock arrival at the block's registers. The current
state of each level is in the README.
