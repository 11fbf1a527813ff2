Runs
====

One row per run that decided something. Slack is the worst setup slack at the
SS corner (0.63 V, 100 C) with 5% derate and 30 ps uncertainty, in ps; before
the clock tree the clocks are ideal. Area is the standard-cell area in um2.
Each row names its record.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - lookup_partition
     - first RTL, 16 contexts, modules kept
     - placement
     - -273
     - n/a
     - not timed
     - not routed
     - not routed
     - n/a
     - lookup_partition_place.rst
   * - lookup_partition
     - 16 contexts, modules kept, pick path shortened
     - placement
     - +17
     - 0
     - not timed
     - not routed
     - not routed
     - n/a
     - lookup_partition_place.rst
   * - lookup_partition
     - 16 contexts, flat synthesis
     - placement
     - +87
     - 0
     - not timed
     - not routed
     - not routed
     - n/a
     - lookup_partition_place.rst
   * - lookup_partition
     - 12 contexts, flat synthesis (RTL of a96ecc2)
     - placement
     - +166
     - 0
     - not timed
     - not routed
     - not routed
     - 11,588
     - lookup_partition_place.rst
   * - lookup_partition
     - three macros MY, 12 contexts, flat synthesis
     - detailed route, stopped at DRT-0255
     - +37.8 (global route)
     - 0
     - not read
     - 0
     - not routed
     - n/a
     - lookup_partition_route.rst
   * - lookup_partition
     - every macro MX or R180 on the M4 tracks
     - detailed route, iteration 25
     - +59.5 (global route)
     - 0
     - not read
     - 0
     - 2 (iteration 25)
     - 11,841 (clock tree)
     - lookup_partition_route.rst
   * - firefinch_dfa
     - four partitions as abstracts, build-only fixes of scan count and SDC
     - placement
     - +100
     - 0
     - not timed
     - 0 (global route of the strip)
     - not routed
     - 6,109 (own cells)
     - firefinch_dfa_place.rst
   * - lookup_partition
     - way 0 banks one gap below way 1 (2d75248)
     - final and GDS
     - +83.2 (flow's final report)
     - 0
     - +2.2 (FF)
     - 0
     - 0 router markers
     - 12,138 (flow's design area)
     - lookup_partition_route.rst
   * - lookup_partition
     - margin keep-outs, scan output buffers, slew margins (a58e471)
     - sign-off, 26 checks pass, clocks and electrical fail
     - +101.5
     - 0
     - +2.2 (SS)
     - 0
     - 0 router markers, 0 DRC
     - 5,269 (sign-off's cell area)
     - lookup_partition_signoff.rst
   * - lookup_partition
     - ECO trial on the routed database
     - stopped in detailed route, 519 markers after its first pass
     - +101.5 (before the ECO)
     - 0
     - +2.2 (SS, before)
     - n/a
     - 519 (first pass)
     - n/a
     - lookup_partition_eco.rst
   * - firefinch_dfa
     - detailed route on six threads beside the partition's route
     - killed by the kernel for memory in its third pass
     - +0.6 (global route)
     - 0
     - +7.3 (FF, global route)
     - 0
     - 3,879 after the second pass
     - 8,846 (own cells, global route)
     - firefinch_dfa_route.rst
   * - firefinch_dfa
     - detailed route on eight threads with the partition's routed views
     - final and GDS, partial sign-off (slack, clocks, electrical fail)
     - -34.5
     - -354
     - -4.1 (SS), -4.0 (FF)
     - 0
     - 0 router markers
     - 8,846 (own cells)
     - firefinch_dfa_route.rst
   * - firefinch_dfa
     - full sign-off run on the routed top of the row above (e1616aa)
     - sign-off: DRC, LVS, routing, power, equivalence, gate simulation pass; IR, slack, clocks, electrical open
     - -34.5
     - -354
     - -4.1 (SS), -4.0 (FF)
     - 0
     - 0 DRC
     - 8,846 (own cells)
     - firefinch_dfa_signoff.rst
   * - lookup_partition
     - scan input buffers, fanout limit, clock fixes (flow of 06cdbc6)
     - sign-off, 26 checks pass, clocks (port skew, 3 ps over) open
     - +53.6
     - 0
     - +1.4
     - 0
     - 2 router markers, 0 DRC, routing check passes
     - 5,296 (sign-off's cell area)
     - lookup_partition_signoff.rst
   * - firefinch_dfa
     - new M8/M9 grid, leaf-padded clock tree (flow of fcd1100)
     - global route
     - +0.1
     - 0
     - +27.5 (SS), +8.4 (FF)
     - 0
     - not routed in detail yet
     - n/a
     - firefinch_dfa_route.rst
   * - firefinch_dfa
     - the row above routed in detail on twelve threads, final and GDS
     - sign-off, 23 checks pass (IR 1.63%); slack, clocks, electrical, placement, LVS wells, levels open
     - -2.5
     - -2.5
     - -5.6 (SS), TT and FF pass
     - 0
     - 0 router markers, 0 DRC
     - 9,179 (sign-off's cell area)
     - firefinch_dfa_signoff.rst
   * - lookup_partition
     - release run, ``make signoff`` from a clean checkout of 5fde9a1
     - sign-off, 28 checks pass, clocks (port skew, 3 ps over) open; same layout as the row above
     - +53.6
     - 0
     - +1.4
     - 0
     - 2 router markers, 0 DRC, routing check passes
     - 5,296 (sign-off's cell area)
     - lookup_partition_signoff.rst
   * - firefinch_dfa
     - release run, third build (flow of 5fde9a1)
     - stopped in detailed route at 19 markers (unlegalised buffers from the global-route repair)
     - +15.4 (global route)
     - 0
     - +27.1 (SS), +15.0 (FF), global route
     - 0
     - 19 after twelve passes
     - n/a
     - firefinch_dfa_route.rst
   * - lookup_partition
     - second release run, ``make signoff`` from a clean checkout of 66fdbbd (port register step counts the ``scan_out`` chain ends)
     - SIGNOFF PASS, 29 checks, after the stale pending row was removed
     - +48.0
     - 0
     - +0.5 (FF)
     - 0
     - 2 router markers, 0 DRC, routing check passes
     - 5,296 (sign-off's cell area)
     - lookup_partition_signoff.rst
   * - firefinch_dfa
     - second release run, fourth build (flow of 66fdbbd, legalised global-route repair, ``scan_out`` chain ends counted)
     - sign-off: 27 checks pass; routing fails (2 router markers; SIGNOFF OPEN once listed); slack (hold), clocks (port skew, 2 registers), electrical (1 pin) open
     - +2.5
     - 0
     - -10.3 (SS), -2.9 (FF)
     - 0
     - 2 router markers, 0 DRC, routing check fails on them
     - 9,318 (sign-off's cell area)
     - firefinch_dfa_signoff.rst
   * - lookup_partition
     - rebuild with 15 ps hold margin and chains reordered along the tree (flow of 6ef547f)
     - sign-off: SIGNOFF PASS, 28 checks (``--record``)
     - +29.0
     - 0
     - +6.5 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 5,108 (sign-off's cell area)
     - lookup_partition_signoff.rst
   * - firefinch_dfa
     - trial of the fifth build's flow (``build/topx``, six threads, the release run's partition views)
     - global route; stopped after it, as planned
     - +15.7
     - 0
     - +15.0 (FF)
     - 0
     - not routed
     - n/a (59,734 cells, 8,887 hold buffers)
     - closure_classes.rst
   * - firefinch_dfa
     - fifth build (floorplan and placement on 178bcc5, the rest on 3ee3385; rebuilt partition's views)
     - sign-off: SIGNOFF OPEN, 29 checks (``--record``), slack open (setup at SS)
     - -31.1
     - -59.9
     - +4.6 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 8,600 (sign-off's cell area)
     - closure_classes.rst
   * - lookup_partition
     - ECO stage, 20 hold buffers on the release run's routed partition (copy in ``build/ecowork``, commit 808d397)
     - sign-off's layout and timing checks: 8 pass (routing, DRC, LVS, slack, clocks, electrical, placement, parasitics)
     - +49.9
     - 0
     - +7.1 (FF; +0.5 before)
     - 0
     - 0 router markers, 0 DRC
     - 5,298 (sign-off's cell area)
     - lookup_partition_eco.rst
   * - firefinch_dfa
     - sixth build: fifth build's placement, setup margin 50 ps at the tree and global route (flow of ccd41f2)
     - global route
     - +50.1
     - 0
     - +30.6 (SS), +15.0 (FF)
     - 0
     - not routed yet
     - n/a (66,304 cells with taps)
     - closure_classes.rst
   * - firefinch_dfa
     - sixth build, routed in detail on twelve threads, final and GDS
     - sign-off: SIGNOFF PASS, 31 checks (a first run with ``--record`` failed only on a stale pending row)
     - +15.6
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 8,605 (sign-off's cell area)
     - closure_classes.rst
   * - firefinch_dfa
     - trial: port buffers moved beside their pins after global placement (``build/topx2``, fifth build's floorplan, flow of 8b6e9c0)
     - global route; stopped there, as planned
     - +50.0 (+49.5 at placement, ideal clocks)
     - 0
     - +32.4 (SS), +15.0 (FF)
     - 0
     - not routed in detail
     - n/a (65,785 cells with taps)
     - closure_classes.rst
   * - lookup_partition
     - sign-off again on the layout of 6ef547f with the configuration of e29ac28 (work area as a variable)
     - SIGNOFF PASS, 29 checks (``record`` passes)
     - +29.0
     - 0
     - +6.5 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 5,108 (sign-off's cell area)
     - lookup_partition_signoff.rst
   * - lookup_partition
     - clean ``make signoff`` of commit f5b8673 (same layout as 6ef547f, bit for bit)
     - SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS
     - +29.0
     - 0
     - +6.5 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 5,108 (sign-off's cell area)
     - clean_signoff.rst
   * - firefinch_dfa
     - clean ``make signoff`` of commit f5b8673, first build from synthesis on the current flow
     - SIGNOFF FAIL: hold at three SRAMs and three ``clk`` to ``ctrl_clk`` paths, slew at three SRAM clock buffers
     - +12.8
     - 0
     - -9.4 (FF), -8.1 (SS)
     - 0
     - 0 router markers, 0 DRC
     - 8,600 (sign-off's cell area)
     - clean_signoff.rst
   * - lookup_partition
     - clean ``make signoff`` of commit 857fda5 (same layout as f5b8673, bit for bit)
     - SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS
     - +29.0
     - 0
     - +6.5 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 5,108 (sign-off's cell area)
     - second_clean_signoff.rst
   * - firefinch_dfa
     - clean ``make signoff`` of commit 857fda5, SRAM feed repeaters and wider global-route hold margins (flow of e3ecdf5)
     - SIGNOFF FAIL: hold at four data pins of the match FIFO SRAM; stale ``electrical`` pending row
     - +15.7
     - 0
     - -19.1 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 8,581 (sign-off's cell area)
     - second_clean_signoff.rst
   * - firefinch_dfa
     - global route from the second clean run's clock tree database, with hold margins on the match FIFO and flow table inputs (flow of af31f8c)
     - global route
     - +14.5
     - 0
     - +15.0 (FF); FIFO inputs +54.2
     - 0
     - not routed
     - n/a
     - sram_hold_estimates.rst
   * - lookup_partition
     - clean ``make signoff`` of commit af31f8c (same layout as f5b8673, bit for bit)
     - SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS
     - +29.0
     - 0
     - +6.5 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 5,108 (sign-off's cell area)
     - third_clean_signoff.rst
   * - firefinch_dfa
     - clean ``make signoff`` of commit af31f8c, hold margins at global route on the match FIFO and flow table inputs
     - SIGNOFF PASS, 31 checks; ``--release`` SIGNOFF PASS
     - +17.1
     - 0
     - +2.9 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 8,607 (sign-off's cell area)
     - third_clean_signoff.rst
   * - firefinch_dfa
     - first top build on the derated partition views (commit 5ddb464, the partition of af31f8c's clean run); detailed route stopped in its second pass
     - global route
     - -44.6
     - -44.6
     - +2.2 (FF)
     - 0
     - not finished
     - n/a
     - views_top_build.rst
   * - firefinch_dfa
     - second build: the first's placement, scan chain ends matched to their ports (b054258), clock tree and global route on three threads
     - global route
     - +50.1
     - 0
     - +11.9 (FF)
     - 0
     - not routed
     - n/a
     - views_top_build.rst
   * - firefinch_dfa
     - second build routed on twelve threads, sign-off and the project's checks from a checkout of b054258
     - SIGNOFF FAIL (gatesim, equiv, rtl: one configuration bridge bit moved by the scan reorder; slack; levels; record)
     - +4.6 (sign-off); +21.7 flat
     - 0
     - -4.9 (FF, sign-off); -2.9 flat
     - 0
     - 0 router markers, 0 DRC
     - 8,591 (sign-off's cell area)
     - views_top_build.rst
   * - lookup_partition
     - clean ``make signoff`` of commit 2cc4c70 (the scan reorder's new cut changes the layout from the clock tree on)
     - SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS
     - +44.7
     - 0
     - +3.7 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 5,107 (sign-off's cell area)
     - fourth_clean_signoff.rst
   * - firefinch_dfa
     - clean ``make signoff`` of commit 2cc4c70: derated partition views, scan chain ends matched to their ports, 55 ps of hold into the partitions at global route
     - SIGNOFF PASS, 31 checks; ``--release`` SIGNOFF PASS
     - +36.6 (sign-off and flat)
     - 0
     - +6.5 (FF, sign-off and flat)
     - 0
     - 0 router markers, 0 DRC
     - 8,585 (sign-off's cell area)
     - fourth_clean_signoff.rst
   * - lookup_partition
     - clean ``make signoff`` of commit 72c2eb0 (release 1.1's content): the layout of the run of 2cc4c70, byte for byte
     - SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS
     - +44.7
     - 0
     - +3.7 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 5,107 (sign-off's cell area)
     - fifth_clean_signoff.rst
   * - firefinch_dfa
     - clean ``make signoff`` of commit 72c2eb0 (release 1.1's content): the layout of the run of 2cc4c70, byte for byte
     - SIGNOFF PASS, 31 checks; ``--release`` SIGNOFF PASS
     - +36.6 (sign-off and flat)
     - 0
     - +6.5 (FF, sign-off and flat)
     - 0
     - 0 router markers, 0 DRC
     - 8,585 (sign-off's cell area)
     - fifth_clean_signoff.rst
   * - lookup_partition
     - clean ``make signoff`` of commit e71cc23 (RTL for the cut table accesses, handshake, read turn, MALFORMED and lane tie; partition unchanged): the layout of release 1.1, byte for byte
     - SIGNOFF PASS, 29 checks
     - +44.7
     - 0
     - +3.7 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 5,107 (sign-off's cell area)
     - sixth_clean_signoff.rst
   * - firefinch_dfa
     - clean ``make signoff`` of commit e71cc23, the top rebuilt on the new RTL
     - SIGNOFF FAIL: bench, coverage, mutants (old refill placement), faults (stale patch), gatesim (synthesis netlist hangs), clocks (port skew 81.5 ps, clock slew 115 ps at TT), electrical (one pin 321.8 ps), routing (one M2 marker)
     - +32.8 (sign-off and flat)
     - 0
     - +2.4 (FF, sign-off and flat)
     - 0
     - 1 router marker, 0 DRC
     - 8,603 (sign-off's cell area)
     - sixth_clean_signoff.rst
   * - lookup_partition
     - clean ``make signoff`` of commit e1a11fc (bench inputs 100 ps after the edge, workload lengths in runs of 12, top clock ECO stage; partition unchanged): the layout of release 1.1, byte for byte
     - SIGNOFF FAIL on ``record`` only (throughput 1,665 against 1,745 recorded); after ``--record``, SIGNOFF PASS, 29 checks
     - +44.7
     - 0
     - +3.7 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 5,107 (sign-off's cell area)
     - seventh_clean_signoff.rst
   * - firefinch_dfa
     - clean ``make signoff`` of commit e1a11fc, the top on the same RTL as e71cc23 with the clock ECO stage
     - not signed off: the run was stopped in the ECO stage's second routing attempt (the first stopped with DRT-1231 on two pins)
     - +32.8 (before the ECO, flow's extraction)
     - 0
     - -0.8 (FF, before the ECO, flow's extraction)
     - 0
     - not finished
     - n/a
     - seventh_clean_signoff.rst
   * - lookup_partition
     - clean ``make signoff`` of commit 8983a0e (top clock edits at global route, no ECO stage; partition unchanged): the layout of release 1.1, byte for byte
     - SIGNOFF PASS, 29 checks
     - +44.7
     - 0
     - +3.7 (FF)
     - 0
     - 2 router markers (M4 spacing to obstructions at the north edge), 0 in sign-off's routing rules, 0 DRC
     - 5,107 (sign-off's cell area)
     - eighth_clean_signoff.rst
   * - firefinch_dfa
     - clean ``make signoff`` of commit 8983a0e, the top on the same RTL as e71cc23 with the clock edits at global route
     - not signed off: global route crashed (signal 11) in ``grt_clock.tcl`` after deleting an emptied clock buffer; ``make signoff`` exited 2
     - +43.1 (global-route estimate before the edits)
     - 0
     - +13.8 (FF, global-route estimate before the edits)
     - n/a
     - not routed
     - n/a
     - eighth_clean_signoff.rst
   * - firefinch_dfa
     - global route of commit 7f31e7e by hand, on the clock tree of the clean run of 8983a0e
     - global route ran to the end; the detailed route after it was stopped unfinished in its second pass (8,171 violations)
     - +48.6 (global-route estimate at the stage's end)
     - 0
     - +14.9 (FF, global-route estimate at the stage's end)
     - not read
     - not finished
     - n/a
     - eighth_clean_signoff.rst
   * - lookup_partition
     - clean ``make signoff`` of commit d965613 (top global route stage mended; partition unchanged): the layout of release 1.1, byte for byte
     - SIGNOFF PASS, 28 checks (lock not applicable: no locked limits beside the clone)
     - +44.7
     - 0
     - +3.7 (FF)
     - 0
     - 2 router markers (M4 spacing to obstructions at the north edge), 0 in sign-off's routing rules, 0 DRC
     - 5,107 (sign-off's cell area)
     - ninth_clean_signoff.rst
   * - firefinch_dfa
     - clean ``make signoff`` of commit d965613, the top on the same RTL as e71cc23 with the mended clock edits at global route: ran to the end
     - SIGNOFF FAIL: clocks (clock slew 122.9 ps at TT on 92 pins); electrical, routing and gatesim passed every item but failed on stale pending rows; scan shift check failed for want of an ICGx2 model (mended in 9858e7c)
     - +33.7 (sign-off and flat)
     - 0
     - +3.4 (FF, sign-off and flat)
     - 0
     - 0 router markers, 0 DRC
     - 8,615 (sign-off's cell area)
     - ninth_clean_signoff.rst
