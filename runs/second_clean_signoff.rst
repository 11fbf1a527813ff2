Second clean sign-off run
=========================

``make signoff`` ran from a clean checkout of commit 857fda5, with
``build/`` empty, on this machine (15 cores, partition flow on 8 threads,
top flow on 12). It is the first build to GDS of the top flow's changes of
commit e3ecdf5: SRAM clock buffers fed from more than 120 um away through a
repeater halfway, 100 ps of hold kept at global route on paths from ``clk``
to ``ctrl_clk``, and 25 ps on paths into the partitions. Commits after
e3ecdf5 up to 857fda5 change only documents and records. The partition took
1 hour 33 minutes from synthesis to GDS and the top 3 hours 4 minutes, 2
hours 7 minutes of it in detailed routing (1 hour 51 minutes in the first
clean run). The top's sign-off took about 30 minutes after that.

The partition came out bit for bit as in the first clean run (placed
database checksum 360ae1a94143, global route wire length 400,917 um). The
top's clock tree and global route came out as in the trial on the first
clean run's placement (``build/topx3``), figure for figure.

``runs/firefinch_dfa_routed.png`` and its small copy showed the routed top of
this run, drawn by ``flow/firefinch_dfa/picture.tcl``, until a later clean run
replaced them. The partition's picture, ``runs/lookup_partition_routed.png``,
showed the same layout as before.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what failed
   * - ``lookup_partition``
     - SIGNOFF PASS, 29 checks passed; with ``--release`` also SIGNOFF PASS
     - nothing
   * - ``firefinch_dfa``
     - SIGNOFF FAIL, 28 checks passed
     - ``slack`` open (hold at FF on four pins); ``electrical`` and
       ``record`` failed (below)

Sign-off printed the top's misses as::

    fail hold/func/FF: -0.019131 ns (at least 0), u_match_merge.stage_data[0]$_DFF_P_/QN to u_match_merge.u_fifo.u_macro/wd_in[0]; 4 of 22762 endpoints miss, by 0.04062 ns in all
    fail hold/shift/FF: -0.019131 ns (at least 0), u_match_merge.stage_data[0]$_DFF_P_/QN to u_match_merge.u_fifo.u_macro/wd_in[0]; 4 of 22760 endpoints miss, by 0.04062 ns in all
    fail pending/*: nothing fails under the pending row firefinch_dfa:electrical: remove the row
    fail hold_slack_ns: -0.019131, recorded as 0.010001 (within 0.0222)

``electrical`` passed on every item but the stale pending row, which is now
removed. ``record`` failed on the hold figure alone. A run with ``--only
slack --record`` renewed the top's slack figures in ``runs/signoff.csv``;
every other figure lay within 2% of the record. With the pending list of
commit 1e33066, ``signoff run --only electrical,slack,record`` on the same
layout passes ``electrical`` and ``record`` and leaves ``slack`` open, so a
whole run on that commit should end SIGNOFF OPEN; no whole run was made on
it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top, first clean run (f5b8673)
     - top, this run (857fda5)
   * - setup slack at SS, TT, FF (ps)
     - +12.8, +237.1, +314.8
     - +15.7, +227.7, +298.5
   * - hold slack at SS, TT, FF (ps)
     - -8.1, +6.8, -9.4
     - +25.4, +13.9, -19.1
   * - hold misses (endpoints)
     - 3 at SS, 12 at FF
     - 4 at FF
   * - worst slew (ps, limit 320)
     - 345 at ``sram_clock_buffer_2/A``
     - within the limit (``electrical`` passes)
   * - port skew (ps, limit 55.6)
     - 46.0
     - 46.0
   * - clock skew (ps)
     - 122
     - 110
   * - placed cells
     - 60,541 (41,149 logic)
     - 60,283 (41,149 logic)
   * - cell area (um2)
     - 8,599.6
     - 8,580.9
   * - static IR drop
     - 1.63% (11.4 mV)
     - 1.63% (11.4 mV)
   * - power at the workload (mW)
     - 207.5
     - 207.5
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The partition's figures are those of the first clean run, since its layout
is the same: setup +29.0 ps at SS, hold +6.5 ps at FF, port skew 46.0 ps,
IR drop 0.75%, 36,200 placed cells.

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
     - pass (30 chains, 264 s)
   * - scan clock check
     - n/a
     - pass (10 chains, each on one clock)
   * - four-state check
     - n/a
     - pass (416 cycles, no unknown control output)
   * - cell report
     - pass (SLVT 8.52%)
     - pass (LVT 34.69%, RVT 61.15%, SLVT 4.17% of 60,283 cells)
   * - hold buffers
     - 1,681, 182 on shift paths
     - 8,877, 1,244 on shift paths (9,129 and 1,250 in the first clean run)
   * - flat timing
     - n/a
     - FAIL: hold -19.1 ps at FF in func mode on the four match FIFO pins;
       func at SS (setup +22.7 ps, hold +25.4 ps) and shift at SS and FF
       pass
   * - partition port comparison
     - n/a
     - FAIL: hold into the partitions 75.7 ps flat against 64.7 ps on the
       views at SS (11.0 ps apart, tolerance 6 ps), 10.4 against 5.2 ps at
       FF
   * - hand-off view checks
     - n/a
     - pass, every check

Flat timing reads shift mode at FF at +6.4 ps where sign-off reads the same
four pins at -19.1 ps in shift mode too. The cause of that difference was
not looked into. In the partition port comparison the views are the
pessimistic side for inputs at both corners, and hold passes on both
sides. Out of the partitions the views read 18.6 ps (FF) and 29.2 ps (SS)
better than flat timing, the known optimism of the views' output pins,
which the comparison reports and does not judge. The comparison stays in signoff/pending
because the gap exceeds its tolerance.

Top: what the changes fixed
---------------------------

Rising slew at the inputs of the SRAM clock buffers and of the feed
repeaters, read by sta from the routed database with its SPEF (the worst
corner), against the first clean run as sign-off read it:

.. list-table::
   :header-rows: 1

   * - pins
     - first clean run (ps)
     - this run (ps)
   * - ``sram_clock_buffer_0/A`` to ``_6/A``
     - up to 345 (buffers 2, 3 and 4 over the limit)
     - 37 to 97
   * - ``sram_feed_repeater_*/A`` (four)
     - none
     - 77 to 147

The three paths from the configuration bridge to the control registers that
missed hold by 8.1 ps at SS now pass with the rest of the SS corner
(+25.4 ps at worst), and the two flow table SRAMs that missed at FF pass.

Top: hold at the match FIFO
---------------------------

Four data pins of the match FIFO (``u_match_merge.u_fifo``) miss hold at FF,
the worst by 19.1 ps. The FIFO's clock arrives 69 ps after the clock of the
register that launches its write data, against a data path of 85 ps and the
SRAM's hold time of 50 ps. Read from the routed database with its SPEF at
FF (``report_checks -path_delay min -format full_clock_expanded``)::

    ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)        350.2
    ^ sram_feed_repeater_12/Y (BUFx12_ASAP7_75t_L)  75.2  425.4
    ^ sram_clock_buffer_2/Y (BUFx4_ASAP7_75t_L)     56.3  481.8
    ^ u_match_merge.u_fifo.u_macro/clk (fakeram7_128x64)  486.6
    ...
    ^ clkbuf_3_7__f_u_match_merge.stage_clk/Y (BUFx12_ASAP7_75t_L) 415.2
    ^ u_match_merge.stage_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L) 417.4
                                           -19.1   slack (VIOLATED)

The repeater stands at (279.0, 147.7) um and the FIFO's clock buffer at
(282.5, 264.1) um, 116 um apart, just inside the 120 um reach. The slew at
the buffer's input is now 64 ps (342 ps in the first clean run), so the
slew miss is gone, but the wire and the two buffers still take 131 ps at
FF. The clock tree step balanced the FIFO to the mean of all registers at
the placement estimate (725.8 ps against 771.0 ps at SS). The registers
that write the FIFO are not at that mean: they hang on the gated
``u_match_merge.stage_clk`` branch, which comes early. Global route's hold
repair read at least +15.0 ps at FF on every endpoint, these pins among
them, so its estimate of these paths was at least 34 ps too good.

The fix lies in one of two places, and neither was tried in this run. The
tree step can balance each SRAM against the registers that write it rather
than the mean of all registers, or global route can keep a hold margin on
SRAM data pins as large as the estimate's error on their clock wires. The
ECO stage can add a delay buffer on each of the four pins of the routed
database, once its hold step covers SRAM pins, which it skips today.

Not done in this run
--------------------

No ECO ran, and neither fix of the match FIFO's hold was tried, at global
route or beyond. ``signoff run --release`` was run on the partition only,
since the top is not signed off. The hand-off views were written and
checked, but doc/integration.rst keeps the sixth build's figures, apart
from this run's clock tree figures in its introduction. Release 1.0 is not
made.
