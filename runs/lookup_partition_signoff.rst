Partition sign-off
==================

The full run (``signoff run signoff/lookup_partition.toml -j 8 --out
build/signoff/lookup_partition``) was made on the committed flow, which has
no routed database yet (see ``lookup_partition_route.rst``)::

    SIGNOFF FAIL lookup_partition (not signed off): 7 passed; failed: gatesim, equiv, rtl,
    structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
    corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record;
    not applicable: frozen, rebuilt, levels, faults

lock, size, design, bench, coverage, mutants and goals passed
(``bench_partition_bytes_per_kcycle`` 1745 against the minimum of 1600,
33,718 synthesised cells). Every other failure but one is the missing
``6_final.odb``; record fails because ``runs/signoff.csv`` has no row for
the partition.

Earlier runs on the clock tree's netlist, with only ``files.odb`` pointed at
``4_cts.odb`` in a scratch copy of the configuration, passed structure
(once the match record's constant bits were listed), equiv, rtl, crossings
and gatesim. A run on the global-route database of the R180 trial passed
placement and macros, and failed grid on 7,396 supply pins of hold buffers
that the final stage's ``global_connect`` ties.

The rows for signoff/pending were written but not committed: signoff
refuses two lists of open items, and ``tb/pending`` (empty) still stands.
