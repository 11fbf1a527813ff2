Ninth clean sign-off run
========================

``make signoff`` ran from a clean clone of commit d965613, with ``build/``
empty, on a newly laid machine (15 cores; partition flow on 8 threads, top
flow on 12). Against commit 8983a0e, whose top global route stage crashed
(runs/eighth_clean_signoff.rst), commit d965613 holds the same RTL,
constraints and testbench, and in the top's global route stage
``flow/firefinch_dfa/grt_clock.tcl`` deletes no cell or net inside the
incremental global route, estimates parasitics from placement before each
global-route estimate, and the clock buffers that its edits leave without
loads are deleted after the stage's last incremental route (commits
f0dc79f, 68dd723, 7f31e7e, d965613).

Outside ``make signoff``, on the same clone: ``make synth-firefinch_dfa``
was started by hand at 06:33, beside the partition's synthesis, and
``make signoff`` found its netlist in place (the same command that ``make
signoff`` runs; the top's synthesis does not read the partition).

Timing of the run: started 06:33; partition synthesis, floorplan and
placement until 06:43, clock tree until 06:45, global route until 06:49,
detailed route until 07:38 (2 violations left after the router's last
iteration, as in the run of 8983a0e), fill, final report and GDS until
07:42, views until 07:48. Top floorplan from 07:48, placement
done 07:58, clock tree until 08:13, global route until 08:39, detailed
route until 10:26 (24,645 violations after the first pass, 4,251 after the
second, 3,260 after the third, 170, 17, 3, 3, then 0 after the eighth),
fill, final report and GDS until 10:29, hand-off views until 10:59; the
top's sign-off (``-j 12``) until about 11:37, then the project's top
checks; ``make signoff`` ended at 11:42, 5 hours 9 minutes after its start.

Partition
---------

The partition's layout is byte for byte that of release 1.1 and of the
runs of e71cc23, e1a11fc and 8983a0e: MD5 of ``3_place.odb`` 360ae1a94143
and of ``6_final.odb`` 0379fca7d3a3. Its sign-off inside ``make signoff``
gave SIGNOFF PASS, 28 checks passed (not applicable: lock, since the clone
has no locked limits beside it to compare with, frozen, antenna, rebuilt,
levels, faults), and every partition check of ``make signoff`` passed
(``build/signoff/partition_checks.rc`` 0).

Top: global route
-----------------

The global route stage ran to the end in 26 minutes, with the same edits
as the hand run of commit 7f31e7e on the clock tree of the run of 8983a0e
(runs/eighth_clean_signoff.rst), since the layout up to the clock tree is
the same: 1 clock gate sized, 3 leaves split, 104 port registers moved, 68
partition pin drivers sized, then after the last incremental route:

::

    grt_clock: deleted clkbuf_leaf_32_u_ingress.beat_clk and its net clknet_leaf_32_u_ingress.beat_clk, which drove nothing
    grt_clock: clkbuf_leaf_33_u_ingress.beat_clk has loads again and stays
    grt_clock: deleted grt_leaf_1 and its net grt_leaf_1_net, which drove nothing
    grt_clock: 2 cells that drove nothing deleted

Its report after the edits read the worst port registers at
``u_core_reset.stage1_n`` +69.4 ps, ``stage2_n`` +69.3 ps and ``pipe1_n``
+53.9 ps off the clk registers' mean, and the slowest partition input pins
at 486.0 to 558.4 ps ahead of the stage's repair. The repair after the
edits found 2 slew violations. Global route overflow 0 on every layer
(15.23% of the routing resource used). The stage's estimates at its end:
setup +48.6 ps and hold +34.4 ps at SS, setup +289.1 ps and hold +14.9 ps
at FF.

Top: detailed route, final report and hand-off views
----------------------------------------------------

The detailed route ended with 0 violations. The flow's final report, on
its own extraction (``6_final_slack.rpt``): setup +33.7 ps and hold
+14.6 ps at SS, setup +297.9 ps at FF, and hold -5.0 ps at FF (TNS
-33.0 ps) on nine paths from ``scan_en`` to the SE pins of
``u_match_merge.record_in_data[0][*]``, whose clock arrives 99 ps after
the port's input delay reference there. Sign-off and the project's flat
timing read +3.4 ps on the same layout (below); why the flow's report reads
8.4 ps less was not examined. The hand-off views were written for all
three corners.

Top: sign-off
-------------

SIGNOFF FAIL, 26 checks passed (not applicable: lock, frozen, antenna,
rebuilt). ``electrical``, ``routing`` and ``gatesim`` failed only because
their rows in ``signoff/pending`` (the misses of e71cc23) no longer
matched a failing item ("nothing fails under the pending row"): every item
of theirs passed, the final netlist's gate simulation included. ``clocks``
was open on its pending row with one real miss:

::

    slew/func/TT: 122.89 ps (at most 60), u_ingress.beat_user[1]$_DFF_P_/CLK; 92 of 10245 pins over
    port_skew/func/SS/clk: 0.053635 ns (at most 0.05555), u_ingress.beat_user[1]$_DFF_P_/CLK at 0.8108, mean 0.7572; 0 of 394 port registers over
    port_skew/func/TT/clk: 0.045143 ns (at most 0.05555)
    port_skew/func/FF/clk: 0.041851 ns (at most 0.05555)

Figures of that sign-off: setup +33.7 ps at SS, +212.2 ps at TT, +291.0 ps
at FF; hold +17.3 ps at SS, +20.1 ps at TT, +3.4 ps at FF; port skew
53.6 ps at SS; clock slew 122.9 ps at TT; 0 router violations and 0 DRC
violations; 60,851 placed cells, 8,615 um2 of cell area; power 208.3 mW at
the workload (macros 199.2 mW; SRAMs' typical-only views); static IR drop
1.64% (11.46 mV); RTL simulation 96.5 s; mutants 90% and 95% in control
logic; throughput 1,665 bytes per 1,000 cycles for each partition.

The slow clock pins, read on the final layout with the flow's extraction
at SS (a scratch script, not part of the flow): the ingress beat leaf
``clknet_leaf_29_u_ingress.beat_clk`` has 53 loads on a BUFx8 and up to
133.5 ps of slew, because ``grt_clock.tcl`` moved 33 ``beat_keep`` and
``beat_last`` registers onto it; its port register moves choose the
leaf nearest the mean by the arrivals before the moves and check neither
the leaf's load nor its slew after them. Two more ingress beat leaves
read 94.6 ps (``clknet_leaf_3``, 35 loads) and 90.1 ps (``clknet_leaf_19``,
22 loads). The stage's report after its edits had named none of these
leaves among those over 53.3 ps of slew. A placement estimate at SS on
the stage's saved ``5_1_grt.odb`` (scratch script) reads 114.5 ps on
``clknet_leaf_29``, 110.2 ps on ``clknet_leaf_3`` and 81.5 ps on
``clknet_leaf_19``, so the leaves were slow already at global route, and
why the stage's report read them below 53.3 ps was not found.

Top: the project's checks
-------------------------

Passed: the four-state check, the scan clock check (10 chains, each on one
clock), the cell report (every cell approved; SLVT 4.93% of instances),
flat timing in every mode and corner (hold +3.4 ps at FF, +14.7 ps through
the partitions' input pins), the partition port comparison (within 6.0 ps
of flat timing), hold buffers (10,010, 1,120 of them on scan shift paths)
and every view check. Failed: the scan shift simulation, at its start,
with "no clock gate model for ICGx2_ASAP7_75t_L": ``grt_clock.tcl`` sizes
the ingress beat gate to ICGx2, and ``scripts/scan_shift.py`` modelled
ICGx1 only. Commit 9858e7c adds the ICGx2 model (the same pins and
statetable in the Liberty); with it, ``make scan-shift-firefinch_dfa`` on
this run's routed top passed all 30 chains (210 s), and with the model's
GCLK held low it failed on chain 4.

``make signoff`` printed ``lookup_partition SIGNOFF PASS`` and
``firefinch_dfa SIGNOFF FAIL`` and exited 2.

What is left
------------

The top's clock slew at TT, at its cause in ``grt_clock.tcl``'s port
register moves, and a new top layout from the clock tree onwards with its
sign-off. The three stale rows and the old figures of ``signoff/pending``
were replaced by the one miss of this run. No routed picture of this
layout is committed, since it is not signed off.
