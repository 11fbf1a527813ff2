Top built on the derated partition views
========================================

Two builds of the top on the partition views of commit 5ddb464 (checks as derated
tables over the data pin's transition, runs/partition_views.rst). Neither is a
clean ``make signoff``: both take the partition from the clean run of commit
af31f8c, copied with its dates, since no input of the partition's flow changed
after that commit and that run's partition was the same bit for bit as the one
before it (runs/third_clean_signoff.rst). The views were written again from it by
``make abstract-lookup_partition``.

First build: commit 5ddb464
---------------------------

A checkout of 5ddb464, ``make abstract-lookup_partition abstract-firefinch_dfa
place-firefinch_dfa final-firefinch_dfa`` from 17:04, the top on twelve
threads as the flow sets it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - clock tree, after repair (af31f8c's clean run)
     - -27.6 (-26.8)
     - +16.5 (+18.3)
     - +255.8 (+277.1)
     - +14.7 (+15.0)
   * - global route, end of stage (af31f8c's clean run)
     - -44.6 (+14.5)
     - +28.4 (+30.1)
     - +230.4 (+274.4)
     - +2.2 (+15.0)

The one setup miss at global route, -44.6 ps at SS, is the functional path from
``u_config_bridge.cfg_wdata[29]`` to ``scan_out[8]``: the flop launches at 889.7
ps, and its output crosses the die through 36 repeaters (from 980.8 to 1,920.7
ps) to the port, against a budget that ends at 1,876.1 ps. Repair at global route
stopped at -45.0 ps after 38 passes. Scan chain 8's last flop is set by the
reorder after the clock tree (``scripts/scan_reorder.tcl``): the chains were the
tree walk cut in port order, so chain 8 took the walk's last stretch, which ended
at the configuration bridge, while the wire toward ``scan_out[8]`` starts at the
old tail near the match FIFO. The clean run of af31f8c had the same kind of tail
(``cfg_wdata[21]``) and passed there by luck of placement. Detailed routing of
this build was stopped at 19:04, in its second pass, for the build below.

Second build: the scan reorder fixed (commit b054258)
-----------------------------------------------------

The reorder now matches the walk's stretches to the chains, each in the
direction that suits it, so that the farthest chain end from its wires is as
near as can be (doc/scan.rst). Rerun from the first build's placement
(``3_place.odb`` and the files before it, copied with their dates): ``make -f
flow/firefinch_dfa/top.mk grt-firefinch_dfa`` on three threads with commit
1e61b50 and this change, then ``final-firefinch_dfa`` on twelve threads.

Chain ends after the reorder (``4_scan_chains.rpt``), distance from the first
flop to the source of the head's net and from the last flop to the first cell
toward the ``scan_out`` port, in um:

::

    chain    0    1    2    3    4    5    6    7    8    9
    head    66  225   54   99  197  128  122  207  216   30
    tail    70  154   42   70  112   42  178  227  251   25

8,505 of the 10,124 links of the ``clk`` chains share a leaf (the same count as
the first build), and the clock tree stage inserted 7,493 hold buffers (7,610).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - clock tree, before repair
     - -98.3 (first build -663.8)
     - -112.9
     - +250.2
     - -96.3
   * - clock tree, after repair
     - +21.8 (-27.6)
     - +16.5
     - +255.8
     - +14.7
   * - global route, end of stage
     - +50.1 (-44.6)
     - +26.8 (+28.4)
     - +309.5 (+230.4)
     - +11.9 (+2.2)

Global route padded 192 pins' hold with buffers (191 in the first build, 207 in
af31f8c's clean run).

Detailed routing on twelve threads took 1 h 28 min and ended with no marker;
fill, the final report and the GDS followed (``final-firefinch_dfa``). The
project's checks were run on it from a checkout of commit b054258 whose
``build/`` held this top and the clean run's partition:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flow's final report (partition views)
     - setup +7.9 ps at SS, +325.3 ps at FF; hold +11.8 ps at SS, -4.9 ps at FF
   * - flat timing (``make flat-timing-firefinch_dfa``)
     - FAIL: functional mode setup +21.7 ps and hold +33.0 ps at SS, setup
       +303.1 ps and hold -2.9 ps at FF; shift mode the same hold at FF, and
       passes at SS. The one miss, in both modes: ``u_match_merge.match_credit[2]``
       to ``u_partition_2/match_credit_q``
   * - partition port comparison (``make partition-ports-firefinch_dfa``)
     - pass: hold into the partitions -4.9 ps on the views and -2.9 ps flat at
       FF (2.0 ps apart), 52.4 and 56.7 ps at SS (4.3 ps apart); out of the
       partitions 55.3 against 38.0 ps at FF and 133.1 against 96.4 ps at SS
   * - cell report
     - PASS, SLVT 4.33% of instances
   * - scan clock check
     - PASS, ten chains each on one clock
   * - hold buffers
     - 9,561, 1,220 of them on scan shift paths (9,228 and 1,244 in af31f8c's
       clean run), 60,623 standard cells without fill and tap
   * - ``signoff run signoff/firefinch_dfa.toml`` (``make signoff-firefinch_dfa``)
     - SIGNOFF FAIL, 25 checks passed. Failed: ``gatesim`` (partition 2's
       ``STASH[5]`` read 00f96009 against 01f96009 in ``updates``, seed 5),
       ``equiv`` (``u_config_bridge.response_data[24]`` and ``table_data[24]``
       differ from the synthesised netlist), ``rtl`` (1,972 registers and four
       outputs), ``slack`` (hold -4.9 ps at FF in both modes, the path above),
       ``levels`` (no sign-off run of the partition's own had judged its GDS
       in this folder) and ``record`` (power 36.1 mW against the recorded
       207.15; not investigated, and the gate-level simulation it may rest on
       failed)

The hold miss at FF is a path from a top register into a partition. The
global-route stage estimates the top's register tree late against the
partitions' clock pins, which come through their own repeater chains: at FF
the mean clock of the 325 top registers on each partition's ports came 44 ps
earlier once extracted than at global route (509.7 to 465.7 ps), while
partition 2's clock pin moved 0.7 ps (347.2 to 347.9 ps). The clean run of
af31f8c had the same shift (503.5 to 462.2 ps, partition 2 +1.3 ps), and its
worst path into a partition kept +7.5 ps in flat timing. Global route kept 25
ps on these paths, which is less than the shift; the path above read +36.7
ps there at FF (on the views) and -4.9 ps once extracted. It now keeps 55 ps
(``flow/firefinch_dfa/post_global_route.tcl``), judged at global route below.

The logic changed by the scan reorder
-------------------------------------

The equivalence miss is the reorder's, and it is older than this change. The
reorder cut each chain's old tail from the buffers toward its ``scan_out``
port at the first of those buffers. Placement repair had buffered chain 5's
old tail, ``u_config_bridge.rdata_in[2][24]``, for its functional loads and the
port together: its output fed ``wire13476``, and that buffer fed both the
port's buffers and ``place12618``, which leads to the configuration bridge's
read data. Moving ``wire13476`` to the new tail (``g_link[131].value[1]``)
moved those loads with it, so bit 24 of the bridge's response and table data
took the packet buffer's bit. The first build had the same placement and the
same cut (``place12618`` fed from ``g_link[198].value[6]`` in its clock tree
database); the clean run of af31f8c passed equivalence, so its tails fed their
ports alone.

``scripts/scan_reorder.tcl`` now cuts at the net nearest the port that has
other loads, and records every functional load of the chain flops (through
buffers, all input pins but scan inputs and all ports but ``scan_out``) before
the reorder and stops the flow (FLW-867) if any has changed its flop or gone
after it.

Both were run on this build's placement, the clock tree stage alone on three
threads (``make -f flow/firefinch_dfa/top.mk cts-firefinch_dfa``):

- with the fixed cut, the reorder left the 26,143 functional loads of the
  ``clk`` chain flops and the 740 of the ``ctrl_clk`` chain unchanged, with the
  same leaf sharing as before (8,505 of 10,124 links);
- with the old cut and the new check (a test copy of the script, not kept),
  the stage stopped: ``[ERROR FLW-0867] the scan reorder changed 1 functional
  loads of chains 0 to 8, first {_42385_ A
  (u_config_bridge.rdata_in\[2\]\[24\]$_DFF_P_)}``.

Hold margin into the partitions, judged at global route
-------------------------------------------------------

Global route again from the second build's clock tree database, on three
threads, with 55 ps kept on paths into the partitions instead of 25: the
stage padded 7 more pins with 8 buffers (``u_partition_2/match_credit`` at
+36.7 ps took two), and its slack at the end was unchanged (setup +50.1 ps at
SS, hold +26.8 ps at SS and +11.9 ps at FF; the worst hold lies elsewhere).
At 40 ps it padded one pin. No routed build has this margin yet.
