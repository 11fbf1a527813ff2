Fifth clean sign-off run
========================

``make signoff`` ran from a clean checkout of commit 72c2eb0, with
``build/`` empty, on this machine (15 cores, partition flow on 8 threads,
top flow on 12), to confirm release 1.1 on its own content. Commit 72c2eb0
differs from commit 2cc4c70, whose clean run release 1.1's layouts come
from (runs/fourth_clean_signoff.rst), only in records, documents, the README
and the pending list, which is empty in this run; release 1.1 differs from
72c2eb0 only in documents and the README. The RTL, the constraints, the
flow, the tests and the sign-off configurations are those of 2cc4c70.

Timing of the run: started 04:03; partition synthesis to GDS until 05:05,
its sign-off until 05:25 and its checks until 05:27, beside the top's
build; top placement until 05:24, clock tree 05:36, global route 05:51,
detailed route and GDS until 07:20 (no router marker at the end), hand-off
views until 07:42, sign-off until 08:08 and the project's checks until
08:16. ``make signoff`` exited 0 and printed ``signoff: every level built,
SIGNOFF PASS at both levels, and every check passed``.

The layouts repeat those of the run of 2cc4c70
-------------------------------------------------

The MD5 sums of the databases and files of the two runs, compared file by
file after this run:

.. list-table::
   :header-rows: 1

   * - file
     - run of 2cc4c70
     - this run
   * - partition ``3_place.odb``
     - 360ae1a94143
     - 360ae1a94143
   * - partition ``6_final.odb``
     - 0379fca7d3a3
     - 0379fca7d3a3
   * - top ``3_place.odb``
     - ccbeb2ec72c5
     - ccbeb2ec72c5
   * - top ``5_route.odb``
     - bbf4124b1863
     - bbf4124b1863
   * - top ``6_final.odb``
     - 0b6c58006b44
     - 0b6c58006b44
   * - top ``6_final.v``
     - 2689b91ab477
     - 2689b91ab477
   * - top ``6_final.spef``
     - e3b5ea1038e2
     - dabced73af3c, only its ``*DATE`` line differs

The two runs' ``6_final.gds`` files have the same length at each level; a
record-by-record comparison of them (a scratch Python script, not in the
repository) found only the ``BGNLIB`` and ``BGNSTR`` records different, which
hold the write dates (1 and 175 at the partition, 1 and 217 at the top).
Every sign-off figure of both levels is the same as in the run of 2cc4c70,
except the RTL simulation time, which depends on the host's load: 26.8 s at
the partition (26.6 s before) and 32.2 s at the top (31.6 s before), against
a budget of 40 s. The routed pictures committed with the run of 2cc4c70
therefore show this run's layouts too; they were not drawn again.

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

The partition's ``--release`` run (``signoff run
signoff/lookup_partition.toml --release -j 3 --out
build/signoff/release-lookup_partition``) ran from this checkout on this
run's layouts from 05:47 to 06:15, beside the top's build. The top's
(``signoff run signoff/firefinch_dfa.toml --release -j 4 --out
build/signoff/release-firefinch_dfa``) ran from 08:31 to 09:39, after the
top's sign-off.

Figures
-------

Setup at SS, TT and FF: partition +44.7, +197.3 and +253.9 ps, top +36.6,
+221.7 and +293.1 ps. Hold at SS, TT and FF: partition +16.4, +9.8 and
+3.7 ps, top +11.8, +17.7 and +6.5 ps. Port skew 43.7 ps at the partition
and 25.7 ps at the top, clock skew 133.5 ps at the top, static IR drop
0.75% and 1.63%, power 42.84 and 207.5 mW, 0 router markers, DRC and LVS
pass, throughput 1,745 bytes per 1,000 cycles in the slowest partition. The
worst paths are those of the run of 2cc4c70 (runs/fourth_clean_signoff.rst,
Where the worst paths are).

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - floorplan check, placed
     - pass (5,402 scan flops on 5 chains)
     - (held by the flow's stop checks)
   * - scan shift, every chain
     - pass (5 chains, 43 s); each damaged copy fails as it should
     - pass (30 chains, 182 s)
   * - scan clock check
     - n/a
     - pass (10 chains, each on one clock)
   * - four-state check
     - n/a
     - pass (416 cycles, no unknown control output)
   * - cell report
     - pass (SLVT 8.52%)
     - pass (LVT 34.06%, RVT 61.64%, SLVT 4.30%)
   * - hold buffers
     - 1,679, 193 of them on scan shift paths
     - 9,253, 1,152 of them on scan shift paths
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
       tolerance 6 ps; out of the partitions the views read 22.2 ps (FF)
       and 40.3 ps (SS) better, which the comparison reports and does not
       judge
   * - hand-off view checks
     - n/a
     - pass, every check (files, LEF and Liberty of both levels, GDS, the
       timing of both models against their layouts, SPEF, SDC)

Not done in this run
--------------------

No ECO ran, and none was needed. No figure was recorded with ``--record``,
since none moved. The open items of the README stand as they were.
