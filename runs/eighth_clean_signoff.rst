Eighth clean sign-off run
=========================

``make signoff`` ran from a clean checkout of commit 8983a0e, with
``build/`` empty, on a newly laid machine (15 cores; partition flow on 8
threads, top flow on 12). Against commit a0d3bcf, whose ``make signoff``
exits 2 with no top sign-off, commit 8983a0e holds the same RTL,
constraints and testbench, and:

- ``make signoff`` no longer runs the top's clock ECO stage
  (``eco-firefinch_dfa``) between the top's detailed route and its final
  report; its chain is place, route, final, hand-off;
- the same clock edits are made once, on global-route estimates, by
  ``flow/firefinch_dfa/grt_clock.tcl`` in the top's global route stage,
  before that stage's repair: ICGx1 clock gates over 40 ps of output slew
  sized to ICGx2, leaves over 60 ps of sink slew split, port registers over
  30 ps off their clock's register mean moved to a leaf within 60 um that
  comes at least 5 ps nearer, and INV or BUF drivers of partition input pins
  over 200 ps of slew sized up from the approved cells (thresholds and
  their reasons in ``flow/firefinch_dfa/config.mk``).

Outside ``make signoff``, on the same checkout: ``make synth-firefinch_dfa``
was started by hand at 20:59, beside the partition's detailed route, and
``make signoff`` found its netlist in place (the same command that ``make
signoff`` runs; the top's synthesis does not read the partition); and
sign-off's gate simulation check alone on the top (``signoff run
signoff/firefinch_dfa.toml --only gatesim -j 3``, into a scratch folder)
once the partition's views were written.

Timing of the run: started 19:58; partition synthesis, floorplan and
placement, clock tree, then detailed route (7,270 s on 8 threads: 11,438
violations after the first pass, 2,291 after the second, 1,864 after the
third, 2 M4 spacing violations left by the router's last iteration); fill,
final report, GDS and views until about 22:55. Top floorplan from 22:55,
global placement until 23:08, placement done 23:13, clock tree until 23:44,
global route from 23:44 until its crash at 00:04.

Partition
---------

The partition's layout is byte for byte that of release 1.1 and of the
runs of e71cc23 and e1a11fc: MD5 of ``3_place.odb`` 360ae1a94143 and of
``6_final.odb`` 0379fca7d3a3. Its sign-off inside ``make signoff`` gave
SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt,
levels, faults), and every partition check of ``make signoff`` passed
(``build/signoff/partition_checks.rc`` 0). From that sign-off:

::

    PASS  electrical   13 of 13 items passed, 171 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  clocks       10 of 10 items passed, 633 s
    PASS  bench        15 of 15 items passed, 1320 s
    PASS  routing      6 of 6 items passed, 1469 s
    PASS  gatesim      24 of 24 items passed, 1847 s
    PASS  drc          3 of 3 items passed, 1897 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lookup_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check passed against the ``runs/signoff.csv`` renewed in the
run of e1a11fc.

Top: global route crashed in grt_clock.tcl
------------------------------------------

The top's global route stage read, before its edits (estimates at SS after
the stage's first repair): setup +43.1 ps and hold +33.3 ps at SS, setup
+263.8 ps and hold +13.8 ps at FF. ``grt_clock.tcl`` then reported, before
its edits:

::

    grt_clock: before gate u_ingress.u_beat_gate.u_icg 110.3 ps of output slew
    grt_clock: before leaf clknet_leaf_38_u_ingress.beat_clk 36 sinks, up to 129.5 ps of slew
    grt_clock: before leaf clknet_5_26_0_clk_regs 8 sinks, up to 73.7 ps of slew
    grt_clock: before leaf clknet_4_5_0_u_packet_buffer.g_fill\[3\].fill_clk 10 sinks, up to 73.6 ps of slew
    grt_clock: before port register u_ingress.write_data\[242\]$_DFF_P_ +96.9 ps off the mean
    grt_clock: before partition pin u_partition_3/disp_seq[2] 558.3 ps of slew

and made these edits:

::

    grt_clock: u_ingress.u_beat_gate.u_icg had 110.3 ps of output slew, now ICGx2
    grt_clock: clknet_leaf_0_clk_regs had 9 registers at up to 63.0 ps of slew, 4 of them now on grt_leaf_0
    grt_clock: clknet_leaf_38_u_ingress.beat_clk had 36 registers at up to 129.5 ps of slew, 18 of them now on grt_leaf_1
    grt_clock: clknet_4_5_0_u_packet_buffer.g_fill\[3\].fill_clk had 10 registers at up to 73.6 ps of slew, 5 of them now on grt_leaf_2
    grt_clock: clk registers' mean slow 832.7 fast 512.7
    grt_clock: u_core_reset.pipe1_n$_DFF_P_ +72.4 ps off the mean, moved from grt_leaf_0_net to clknet_leaf_0_clk_regs (+54.2 ps)
    grt_clock: u_core_reset.rst_sync_n$_DFF_P_ +70.3 ps off the mean, moved from grt_leaf_0_net to clknet_leaf_219_clk_regs (+10.5 ps)
    grt_clock: u_core_reset.stage1_n$_DFF_PN0_ +69.3 ps off the mean, no leaf within 60 um comes nearer
    grt_clock: u_core_reset.stage2_n$_DFF_PN0_ +69.3 ps off the mean, no leaf within 60 um comes nearer

then moved 33 of the ingress beat registers (``beat_keep``, ``beat_last``,
+33.4 to +35.7 ps off the mean) to ``clknet_leaf_29_u_ingress.beat_clk``
(+18.1 ps), deleting the clock buffers that the moves left without loads
and their nets (``clkbuf_leaf_32_u_ingress.beat_clk``, then
``clkbuf_leaf_33_u_ingress.beat_clk``). On the next move, after the second
deletion, OpenROAD stopped with signal 11 in
``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbITerm::connect``
(20 min 37 s into the stage). The stage wrote no ``5_1_grt.odb``, so
route, final and hand-off did not run, and every top check failed on the
missing databases; ``make signoff`` printed ``lookup_partition SIGNOFF
PASS``, ``firefinch_dfa SIGNOFF FAIL`` and exited 2. The partition pin
drivers were not reached: 5 partition input pins read 485.9 to 558.3 ps of
slew in the report before the edits, ahead of the stage's repair.

Commit f0dc79f changes ``grt_clock.tcl`` so that it deletes no cell or net
inside the incremental global route: a clock buffer that the moves leave
without loads stays in place, still fed, and is reported.

Top: gate simulation of the synthesis netlist
---------------------------------------------

Sign-off's gatesim check alone (``--only gatesim -j 3``, 499 s), on the top
synthesis netlist of this run with the partition's views of this run: all
12 runs of the synthesis netlist passed from the four start states (seed1,
seed2, seed3, ones): workload, directed, ordering, stalls, core_reset,
ctrl_reset, both_reset, updates, hash, order, reset_sweep and refill. The
final netlist's item failed, since there was no final layout. So the
watchdog stop of every synthesis-netlist run in the run of e71cc23 did not
come back with the bench's 100 ps input delay; this is not a top sign-off.

Top: global route again, by hand
--------------------------------

``make -f flow/firefinch_dfa/top.mk grt-firefinch_dfa`` of commit f0dc79f,
on the clock tree of this run (``4_cts.odb``), from 00:39: ``grt_clock.tcl``
ran to the end with no crash. It sized 1 clock gate (the ingress beat gate,
110.3 to 58.3 ps of output slew), split 3 leaves, moved 104 port
registers, left 3 emptied clock buffers in place
(``clkbuf_leaf_32_u_ingress.beat_clk``, ``clkbuf_leaf_33_u_ingress.beat_clk``,
``grt_leaf_1``) and sized 68 partition pin drivers. Its report after the
edits: worst leaf 73.7 ps (``clknet_5_26_0_clk_regs``, 8 sinks, not split),
worst port registers ``u_core_reset.stage1_n`` and ``stage2_n`` at +69.4
and +69.3 ps off the mean (no leaf within 60 um nearer), ``pipe1_n`` at
+53.9 ps, and partition pins still up to 558.4 ps ahead of the stage's
repair (drivers already the strongest of their kind, or not an inverter or
buffer). The stage then stopped at 00:59 in its ``repair_design`` with
EST-0104 (inconsistent parasitics state): the script had estimated
parasitics inside the incremental route. Commit 68dd723 estimates them
between ending and starting the incremental route, as the caller does; its
global route was started at 01:56 and had not finished when this record
was written.

Top: global route of commit 68dd723, by hand
---------------------------------------------

``make -f flow/firefinch_dfa/top.mk grt-firefinch_dfa`` of commit 68dd723
plus the deletion of emptied clock buffers (below), on this run's
``4_cts.odb``, from 03:27 on 31 December: ``grt_clock.tcl`` made the same
edits as before, and the stage's ``repair_design`` stopped again with
EST-0104 (24 min into the stage). Estimating between ending and starting
the incremental route had not mended it.

Trials on the same ``4_cts.odb`` (``flow`` environment, ``make run`` with a
scratch script, 3 to 6 threads each), each reconnecting or resizing one cell
inside ``global_route -start_incremental`` and then calling
``repair_design``:

.. list-table::
   :header-rows: 1

   * - edit, then
     - repair_design
   * - no edit; end, estimate from global route, start
     - ran
   * - ``replace_cell`` on the ingress beat gate; nothing
     - EST-0104
   * - ``replace_cell``; end, estimate from global route, start
     - EST-0104
   * - one clock pin reconnected by odb; end, estimate from global route, start
     - EST-0104
   * - one clock pin reconnected; end, estimate from global route, no start
     - EST-0104 (``repair_timing`` after it too)
   * - one clock pin reconnected; end, estimate from placement, then from
       global route, start
     - ran, and ``repair_timing`` after it

Commit 7f31e7e makes both of ``grt_clock.tcl``'s estimate points estimate
from placement first. It also notes each clock buffer that the port
register moves leave without loads, and ``post_global_route.tcl`` deletes
those buffers with their nets once its last incremental route has ended
(deleting inside the route had crashed OpenROAD), and then any repeater
that this leaves without loads up the tree.

Top: global route of commit 7f31e7e, by hand
---------------------------------------------

The same command of commit 7f31e7e (with d965613, which only moves the
list of emptied buffers to the global namespace), from 04:40, ran to the
end in 45 min 22 s (a CI run of the same commit ran beside it). The edits
were those of the earlier runs: 1 clock gate sized, 3 leaves split, 104
port registers moved, 68 partition pin drivers sized. The report after the
edits read the worst port registers at ``u_core_reset.stage1_n`` +69.4 ps,
``stage2_n`` +69.3 ps and ``pipe1_n`` +53.9 ps off the clk registers' mean,
and the worst leaf ``clknet_5_26_0_clk_regs`` at 73.7 ps of slew. The
stage's repair then found 2 slew violations, 1 setup endpoint and 149 hold
endpoints, and the hold pads added 15, 100, 565, 4, 120 and 174 buffers in
their groups. After the last incremental route:

::

    grt_clock: deleted clkbuf_leaf_32_u_ingress.beat_clk and its net clknet_leaf_32_u_ingress.beat_clk, which drove nothing
    grt_clock: clkbuf_leaf_33_u_ingress.beat_clk has loads again and stays
    grt_clock: deleted grt_leaf_1 and its net grt_leaf_1_net, which drove nothing
    grt_clock: 2 cells that drove nothing deleted

The stage's estimates at its end: setup +48.6 ps and hold +34.4 ps at SS,
setup +289.1 ps and hold +14.9 ps at FF.

What did not run
----------------

A top detailed route of commit 7f31e7e was started by hand
(``make -f flow/firefinch_dfa/top.mk route-firefinch_dfa``, 12 threads)
on the global route above, at 05:27 on 31 December: its first pass ended
with 24,645 violations after about 70 minutes, and its second pass was at
80% with 8,171 violations at 07:47, when the machine was stopped; the
route and the build folder were lost with it. The top's final report, GDS,
hand-off views, sign-off and the project's top checks did not run on a
layout of 7f31e7e or d965613. The partition's checks ran inside ``make
signoff`` of 8983a0e. The top's sign-off that last ran to the end stays
that of the clean run of e71cc23 (runs/sixth_clean_signoff.rst), whose
misses ``signoff/pending`` lists.
