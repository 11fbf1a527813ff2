Fourth clean sign-off run
=========================

``make signoff`` ran from a clean checkout of commit 2cc4c70, with ``build/``
empty, on this machine (15 cores, partition flow on 8 threads, top flow on
12). Against the third clean run (commit af31f8c) the flow's changes are:
the partition views with derated setup and hold tables over the input
transition (commit 5ddb464), the top's hand-off models written the same way
(commit 1e61b50), the scan reorder that matches each chain's ends to its
ports' wires and cuts an old tail only where its buffers serve it alone
(commits b054258 and 5a4de04), and global route's hold margin of 55 ps on
paths into the partitions (commit 371fbd5). The RTL and the constraints are
those of the third run. The pending list held one project row, hold into the
partitions at FF after routing (runs/views_top_build.rst).

Timing of the run: partition 22:26 to 23:28 (synthesis to GDS), its views
until 23:34, its sign-off and checks beside the top's build until about
00:10; top 23:34 to 01:42, 1 hour 28 minutes of it in detailed routing
(00:12 to 01:40, no marker at the end), the top's hand-off models until
02:04, its sign-off until 02:29 and its checks until 02:38. ``make signoff``
exited 0 and printed ``signoff: every level built, SIGNOFF PASS at both
levels, and every check passed``.

The partition is a new layout, not that of the clean runs before: its placed
database is theirs, but the scan reorder's new cut changes the database from
the clock tree on (MD5 of the placed database 360ae1a94143 in both, of the
final database now 0379fca7d3a3). The top's placed database (MD5
ccbeb2ec72c5, final 0b6c58006b44) differs from the third run's, since the
top now places against the new views.

``runs/firefinch_dfa_routed.png`` and its small copy show this run's routed
top, drawn by ``flow/firefinch_dfa/picture.tcl``, and
``runs/lookup_partition_routed.png`` the routed partition, drawn by ``make
picture-routed-lookup_partition``, both from this run's final databases.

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
     - SIGNOFF PASS, 29 checks passed
   * - ``firefinch_dfa``
     - SIGNOFF PASS, 31 checks passed (frozen, antenna and rebuilt not
       applicable)
     - SIGNOFF PASS, 31 checks passed

Both ``--release`` runs ran from the same checkout on the same layouts, with
``-j 4`` each, from 02:31, beside the top's project checks in ``make
signoff``; the partition's ended at 03:00, the top's at 03:40. The ``record`` check passed at
both levels. Runs with ``--only size,slack,power,routing --record`` on the same
layouts (``-j 3``, own ``--out``) then wrote the moved figures to
``runs/signoff.csv``: at the top setup +36.6 ps, hold +6.5 ps, power
207.47 mW and 627,622 um of wire; at the partition setup +44.7 ps, hold
+3.7 ps, power 42.84 mW and 330,093 um of wire.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, third run (af31f8c)
     - partition, this run (2cc4c70)
     - top, third run (af31f8c)
     - top, this run (2cc4c70)
   * - setup slack at SS, TT, FF (ps)
     - +29.0 at SS
     - +44.7, +197.3, +253.9
     - +17.1, +221.0, +303.4
     - +36.6, +221.7, +293.1
   * - hold slack at SS, TT, FF (ps)
     - +6.5 at FF
     - +16.4, +9.8, +3.7
     - +25.6, +18.0, +2.9
     - +11.8, +17.7, +6.5
   * - port skew (ps, limit 55.6)
     - 46.0
     - 43.7
     - 45.3
     - 25.7
   * - clock skew (ps)
     - n/a
     - 75.7
     - 110.7
     - 133.5
   * - placed cells
     - 36,200
     - 36,187
     - 60,634
     - 60,333
   * - hold buffers (on scan shift paths)
     - 1,681 (182)
     - 1,679 (193)
     - 9,228 (1,244)
     - 9,253 (1,152)
   * - SLVT share of instances
     - 8.52%
     - 8.52%
     - 4.14%
     - 4.30%
   * - cell area (um2)
     - 5,108
     - 5,107
     - 8,606.5
     - 8,585.0
   * - static IR drop
     - 0.75%
     - 0.75% (5.3 mV)
     - 1.63% (11.4 mV)
     - 1.63% (11.4 mV)
   * - power at the workload (mW)
     - 42.85
     - 42.84
     - 207.5
     - 207.5
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - sign-off's RTL simulation time (s, budget 40)
     - 41.6
     - 26.6
     - 40.6
     - 31.6

The top's power includes each partition at the 42.84 mW of its own run, as
sign-off's power check notes; the SRAMs' views are typical-only, so power
and IR drop are estimates. The RTL simulation times are wall-clock times of
the bench inside sign-off and depend on the host's load: the partition's ran
beside the top's placement in both runs.

Where the worst paths are
-------------------------

- Top, setup at SS: +36.6 ps from ``u_match_merge.g_skid[0].u_skid.count[1]``
  to ``u_match_merge.stage_data[38]``, a register path in the match merge;
  the third run's worst (+17.1 ps, a partition's ``scan_out[3]`` to its port)
  is not among the 15 worst paths that sign-off reports at SS in this run,
  whose scan reorder ends each chain near its port's wire (commit b054258).
- Top, hold at FF: +6.5 ps from ``u_ingress.sequence_number[2]`` to
  ``u_ingress.u_descriptors.g_entry[0].value[2]``, inside the top. Paths
  into the partitions pass at FF with +24.6 ps in flat timing (+23.0 ps on
  the views); the second top build on the new views had missed there by
  2.9 ps, before global route kept 55 ps on them. Global route estimated
  the top's hold at FF at +1.5 ps and setup at SS at +50.2 ps.
- Partition, hold at FF: +3.7 ps on ``cfg_addr[8]`` to ``cfg_addr_q[8]``, an
  input path timed against the partition's own input delay; its worst
  register-to-register hold is +9.6 ps. At the top these inputs are timed
  flat, and hold through the partitions' input pins reads +24.6 ps at FF.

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
     - pass (5 chains, 44 s); each damaged copy fails as it should
     - pass (30 chains, 196 s)
   * - scan clock check
     - n/a
     - pass (10 chains, each on one clock)
   * - four-state check
     - n/a
     - pass (416 cycles, no unknown control output)
   * - cell report
     - pass (SLVT 8.52%)
     - pass (LVT 34.06%, RVT 61.64%, SLVT 4.30% of 60,333 cells)
   * - flat timing
     - n/a
     - pass in every mode and corner: func at SS setup +36.6 ps, hold
       +11.8 ps; func at FF setup +297.6 ps, hold +6.5 ps; shift at SS
       setup +954.8 ps, hold +11.8 ps; shift at FF setup +1,034.7 ps, hold
       +6.5 ps
   * - partition port comparison
     - n/a
     - pass: hold into the partitions 24.6 ps flat against 23.0 ps on the
       views at FF (1.6 ps apart), 88.9 against 83.6 ps at SS (5.3 ps),
       tolerance 6 ps
   * - hand-off view checks
     - n/a
     - pass, every check (files, LEF and Liberty of both levels, GDS, the
       timing of both models against their layouts, SPEF, SDC)

Out of the partitions the views read 22.2 ps (FF) and 40.3 ps (SS) better
than flat timing (58.1 against 35.9 ps, 115.8 against 75.5 ps), the known
optimism of the views' clock-to-output tables (runs/partition_views.rst),
which the comparison reports and does not judge; flat timing passes there.

Not done in this run
--------------------

No ECO ran, and none was needed. The clock tree still balances each SRAM
against the mean of all registers.
