Third clean sign-off run
========================

``make signoff`` ran from a clean checkout of commit af31f8c, with ``build/``
empty, on this machine (15 cores, partition flow on 8 threads, top flow on
12). Its one change to the flow against the second clean run (commit
857fda5) is global route's hold margin on the inputs of the match FIFO
(55 ps) and of the flow table SRAMs (30 ps, two pad buffers a round), sized
from that run's estimates against its extracted layout
(runs/sram_hold_estimates.rst). The pending list held only the partition
port comparison.

Timing of the run: partition 09:36 to 11:10 (synthesis to GDS), top 11:13
to 14:29, 2 hours 12 minutes of it in detailed routing (12:15 to 14:27, no
marker at the end), the top's sign-off until 15:00, the top's checks until
15:12. The partition came out bit for bit as in the two clean runs before
(placed database checksum 360ae1a94143, final database a27a4861cc59). The
top's placed database is the second clean run's (checksum 620aed982468),
and its global route repeated the trial of runs/sram_hold_estimates.rst
figure for figure (144 pad buffers on the FIFO, 207 on the flow table).

``runs/firefinch_dfa_routed.png`` and its small copy showed this run's routed
top, drawn by ``flow/firefinch_dfa/picture.tcl``, until the fourth clean run
(runs/fourth_clean_signoff.rst) replaced them.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``--release``
   * - ``lookup_partition``
     - SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and
       faults not applicable)
     - SIGNOFF PASS
   * - ``firefinch_dfa``
     - SIGNOFF PASS, 31 checks passed (frozen, antenna and rebuilt not
       applicable)
     - SIGNOFF PASS, 31 checks passed

``make signoff`` itself exited with an error, since the partition port
comparison failed (below); it printed ``signoff: lookup_partition SIGNOFF
PASS`` and ``signoff: firefinch_dfa SIGNOFF PASS``. Both ``--release`` runs
ran from the same checkout on the same layouts, with ``-j 4``: the
partition's beside the top's build, the top's beside the top's own sign-off
and checks. The ``record`` check passed: the top's hold moved from -19.1 to
+2.9 ps, 22.0 ps against a tolerance of 22.2 ps. A run with ``--only slack
--record`` on the same layout then wrote the top's new slack figures to
``runs/signoff.csv`` (commit d98865a).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top, second clean run (857fda5)
     - top, this run (af31f8c)
   * - setup slack at SS, TT, FF (ps)
     - +15.7, +227.7, +298.5
     - +17.1, +221.0, +303.4
   * - hold slack at SS, TT, FF (ps)
     - +25.4, +13.9, -19.1
     - +25.6, +18.0, +2.9
   * - hold misses (endpoints)
     - 4 at FF
     - none
   * - port skew (ps, limit 55.6)
     - 46.0
     - 45.3
   * - clock skew (ps)
     - 110
     - 110.7
   * - placed cells
     - 60,283 (41,149 logic)
     - 60,634 (41,149 logic)
   * - cell area (um2)
     - 8,580.9
     - 8,606.5
   * - static IR drop
     - 1.63% (11.4 mV)
     - 1.63% (11.4 mV)
   * - power at the workload (mW)
     - 207.5
     - 207.5
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The worst hold at FF, +2.9 ps, lies on the partition views at their input
pins; flat timing reads those paths at +7.5 ps. The partition's figures are
those of the clean runs before: setup +29.0 ps at SS, hold +6.5 ps at FF,
port skew 46.0 ps, IR drop 0.75%, 36,200 placed cells, 42.85 mW. Sign-off's
RTL simulation time (``rtl_simulation_s``) read 40.6 s in the top's run and
41.6 s in the partition's, which ran beside the top's build.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - floorplan check, placed
     - pass
     - (held by the flow's stop checks)
   * - scan shift, every chain
     - pass (5 chains); each damaged copy fails as it should
     - pass (30 chains, 280 s)
   * - scan clock check
     - n/a
     - pass (10 chains, each on one clock)
   * - four-state check
     - n/a
     - pass (416 cycles, no unknown control output)
   * - cell report
     - pass (SLVT 8.52%)
     - pass (LVT 34.49%, RVT 61.37%, SLVT 4.14% of 60,634 cells)
   * - hold buffers
     - 1,681, 182 on shift paths
     - 9,228, 1,244 on shift paths (8,877 and 1,244 in the second clean run)
   * - flat timing
     - n/a
     - pass: func at SS setup +26.1 ps, hold +25.6 ps; func at FF hold
       +5.8 ps; shift at SS and FF pass
   * - partition port comparison
     - n/a
     - FAIL: hold into the partitions 72.2 ps flat against 61.6 ps on the
       views at SS (10.6 ps apart, tolerance 6 ps); 7.5 against 2.9 ps at
       FF (4.6 ps); both sides pass hold
   * - hand-off view checks
     - n/a
     - pass, every check

Flat timing ran in ``make signoff`` with the script of commit af31f8c. That
script timed no register behind a clock gate in the shift mode
(runs/flat_shift_gates.rst); it read the shift mode at +5.8 ps (FF) and
+36.7 ps (SS). The script of commit 70071c0, run by hand on this layout
afterwards, reads every mode and corner as passing: func as above, shift at
FF hold +5.8 ps and setup +1,034.9 ps, shift at SS hold +25.6 ps and setup
+955.2 ps.

In the partition port comparison the views are the pessimistic side for
inputs at both corners. Out of the partitions the views read 16.0 ps (FF)
and 29.2 ps (SS) better than flat timing, the known optimism of the views'
output pins, which the comparison reports and does not judge.

Top: the match FIFO
-------------------

The four FIFO pins that missed hold by up to 19.1 ps at FF pass, and the
worst hold at FF is no longer at an SRAM. The flow's own final report read
setup +21.2 ps and hold +25.6 ps at SS, hold +2.9 ps at FF. The pad buffers
cost 351 cells. The worst setup at SS, +17.1 ps, is an output path (from
``u_partition_3/scan_out[3]`` to its port); among register paths sign-off's
worst at SS is +37.8 ps, in the packet buffer's request queue, and the worst
hold at FF runs from ``u_packet_buffer.g_fill[2].data[32]`` into
``u_partition_2/fill_data[32]``.

Not done in this run
--------------------

No ECO ran. The partition port comparison still fails, so ``make signoff``
exits with an error although both levels give SIGNOFF PASS. The clock tree
still balances each SRAM against the mean of all registers.
