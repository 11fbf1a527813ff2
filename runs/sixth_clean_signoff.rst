Sixth clean sign-off run
========================

``make signoff`` ran from a clean checkout of commit e71cc23, with
``build/`` empty, on this machine (partition flow on 8 threads, top flow on
12, bench and mutation jobs of other work beside it). Commit e71cc23 holds
the RTL changes for the table accesses cut by a core reset (partitions' and
register bridge's reset delays), the AXI4-Lite handshake and read turn, the
``MALFORMED`` count of oversize packets and the rotating lane tie, on top of
release 1.1. Its testbench is release 1.1's, whose ``refill`` run still
placed its target by the old lane tie. The run started at 18:57 and ended at
00:43 with exit status 2: the partition SIGNOFF PASS, the top SIGNOFF FAIL.

Partition
---------

The partition's RTL and flow are those of release 1.1, and its layout came
out byte for byte the same (``3_place.odb`` 360ae1a94143, ``6_final.odb``
0379fca7d3a3, as in the clean runs of 2cc4c70 and 72c2eb0). Sign-off::

    SIGNOFF PASS lookup_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are release 1.1's (setup +44.7 ps at SS, hold +3.7 ps at FF,
port skew 43.7 ps, 42.63 mW at the workload of this commit's bench, IR drop
0.75%), and every partition check passed. Its bench ran the ten runs of the
partition's run list at this commit, with the old single workload case
(1,764 bytes per 1,000 cycles).

Top
---

The top was built again from synthesis on the new RTL. Global route after
repair read setup +43.1 ps at SS and hold +13.8 ps at FF; the final report::

    final slow  setup wns     32.8 tns        0.0 ps
    final slow  hold  wns     10.0 tns        0.0 ps
    final fast  setup wns    267.5 tns        0.0 ps
    final fast  hold  wns     -0.8 tns       -1.0 ps

Sign-off failed::

    SIGNOFF FAIL firefinch_dfa (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, routing, clocks, electrical, faults; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - check
     - failure
     - state at the final commit
   * - ``bench``, ``coverage``, ``mutants``
     - the ``refill`` run fails its lane check (placement built for the
       lowest-lane tie); coverage and mutants need every run to pass
     - the run was placed again (c9a921d); every run passes and both checks
       pass on the final commit's bench (not yet run inside a top sign-off)
   * - ``faults``
     - the four-state check's fault patch no longer applied to
       ``control_regs.sv``
     - regenerated (8485dc8); the patched copy fails the check
   * - ``gatesim``
     - on the synthesis netlist every run stops at the watchdog after its
       table load (no packet is taken), from every start; on the final
       netlist every run but ``refill`` passes
     - open, cause not found. ``equiv`` passed on the same netlists, so a
       simulation race of the synthesis netlist is suspected, not shown
   * - ``clocks``
     - port skew 81.5 ps at SS (at most 55.6), 67.0 ps at TT and 58.9 ps at
       FF, worst ``u_ingress.ready``; clock slew 115.1 ps at TT (at most 60)
       on 31 pins, worst ``u_ingress.write_data[251]``
     - open; the ingress beat registers' branch of the tree needs a look
   * - ``electrical``
     - one pin over the slew limit at SS: ``_48544_/Y`` (an ``INVx1``
       driving ``fill_data[48]`` of partition 3) 321.8 ps against 320
     - open; a Vt or size change of that driver by ECO
   * - ``routing``
     - one M2 spacing marker (net10930 against an obstruction at 326.082,
       73.251 um)
     - open

Everything else passed, with these figures (sign-off unless noted):

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - release 1.1
   * - setup at SS, TT, FF
     - +32.8, +205.3, +274.7 ps
     - +36.6, +221.7, +293.1 ps
   * - hold at SS, TT, FF
     - +18.1, +17.9, +2.4 ps
     - +11.8, +17.7, +6.5 ps
   * - flat timing, hold at FF
     - +2.4 ps; +14.7 ps through the partitions' input pins
     - +6.5 ps; +24.6 ps
   * - partition port comparison
     - 2.0 ps (FF), 4.4 ps (SS) against 6
     - 1.6 ps, 5.3 ps
   * - placed cells
     - 60,716
     - 60,333
   * - clock skew
     - 154.0 ps
     - 133.5 ps
   * - power at the workload
     - 206.2 mW
     - 207.5 mW
   * - static IR drop
     - 1.62%
     - 1.63%
   * - RTL simulation
     - 41.5 s
     - 32.2 s

The hand-off views were built and every view check passed; scan shift,
the scan clock check, the cell report, flat timing in every mode and corner
and the partition port comparison passed.

No routed picture of this layout is committed, since it is not signed off.
