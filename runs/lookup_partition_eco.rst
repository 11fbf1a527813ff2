Partition ECO trials
====================

``flow/common/eco.tcl`` is meant to mend the last misses on a routed
database. It extracts parasitics in one session, then in a second one reads
them at both corners, buffers output ports driven by anything but their own
buffer and input ports that reach more than one buffer, puts a clock buffer
beside a register more than ``ECO_CLOCK_REACH`` from its clock driver, runs
``repair_design`` and hold and setup repair with the approved cells, places
only new and resized cells, tears up the wires of every net whose pins
changed or moved, and routes again. It writes ``5_3_fillcell.odb`` in place
of the fill stage. ``make eco-lookup_partition`` and ``make eco-firefinch_dfa``
run it.

First trial
-----------

On a copy of the first routed partition (bank gap, commit 2d75248), four
threads, with the top's detailed route and the partition's own route on the
machine::

    eco: before slow setup wns     83.2 ps, hold wns     10.5 ps
    eco: before fast setup wns    284.6 ps, hold wns      2.2 ps
    eco: scan_out[0] was driven by SDFHx1_ASAP7_75t_L beside 2 loads, now by scan_out_0_port_buffer
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
    eco: 19 new cells, 36 nets to route again
    [INFO DRT-0199]   Number of violations = 634.

The slack before the repair equals the flow's final report to the tenth of
a picosecond. The script then locked every cell before repair, so a resized
cell could overlap its neighbours; it also buffered constant outputs. Both
were changed (placement is now locked after repair, for unchanged cells only;
tie-driven ports are skipped), and nets whose pins changed are now found by
comparing each net's pins before and after, which also covers cloned gates
and removed buffers. This trial was stopped in its second routing pass
(471 markers) and then let the machine run out of memory for the top's
route (``firefinch_dfa_route.rst``).

Second trial
------------

On the signed-off partition (commit a58e471), eight threads::

    eco: before slow setup wns    101.5 ps, hold wns      5.4 ps
    eco: scan_in[4] reached 1 loads, now over scan_in_4_port_buffer
    eco: g_lane\[1\].rm_root\[9\]$_DFF_P_ was 120 um from its clock driver clkbuf_4_11__f_clk_regs, now behind eco_clock_buffer_0
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 7 new cells, 12 nets to route again
    [INFO DRT-0199]   Number of violations = 519.
    Viol/Layer          M1     M2     V2     M3     M4     V4     M5
    Metal Spacing      170    253      0      2      2      0      0

With seven new cells and no resized one, the router's first pass still
found 519 markers, 423 of them M1 and M2 spacing, against 0 when the flow
saved the layout. The cause was not found. One candidate is the margin
keep-outs, which the ECO adds again before routing (``ECO_PRE_ROUTE_TCL``)
and which touch the cells' M1 and the M2 rails at the core edge. The run was
stopped after 11.4 minutes of its first pass and wrote nothing, so the
partition's layout is the one that sign-off judged.

``repair_design`` found one slew violation where sign-off reports 31 pins
over 320 ps, so the ECO would not have cleared ``electrical`` either. The
sign-off items that the ECO was aimed at stay in ``signoff/pending``.

Clock ECO trial
---------------

``flow/common/clock_eco.tcl`` (``make clock-eco-lookup_partition``) aims at
the partition's one port skew miss. It reads the routed layout's extracted
parasitics, takes the port registers' mean arrival of each clock, moves every
port register more than 45 ps off it to the nearest leaf net within 40 um
whose registers come nearer the mean, tears up the changed clock nets and
routes them again. Where the router stops with DRT-1231, it tears up the net
of the pin that lost its access point and tries again.

On a copy of the partition of the flow at 06cdbc6, four threads, with the
release run's detailed route beside it::

    clock_eco: before slow setup wns     53.6 ps, hold wns      2.4 ps
    clock_eco: 336 port registers of clk, mean 286.2 ps at slow
    clock_eco: g_compare\[1\].u_compare.hit\[7\]$_DFF_P_ +60.8 ps off the mean
    clock_eco: fill_data_q\[38\]$_DFF_P_ +25.7 ps off the mean
    clock_eco: g_compare\[1\].u_compare.hit\[7\]$_DFF_P_ 60.8 ps off the mean, moved from clknet_leaf_53_clk_regs to clknet_leaf_77_clk_regs (its registers 19.6 ps off)
    [ERROR DRT-1231] Pin u_stash.g_entry\[3\].entry_q\[26\]$_DFF_P_/SE does not have access point
    clock_eco: attempt 0 stopped with DRT-1231, 1 more nets torn up
    [INFO DRT-0199]   Number of violations = 884.
    Viol/Layer          M1     M2     V2     M3     M4
    Metal Spacing      312    519      0      5      4
    [INFO DRT-0199]   Number of violations = 852.

The extracted figures agree with sign-off's (``hit[7]`` 60.8 ps off the mean
here, 58.6 ps there), and they show the cause of the miss: the flow's port
register step leaves out the chain-end registers that drive ``scan_out``
(its skip list names ``scan_out*``), while sign-off counts them, and
``hit[7]`` is one. With ``scan_out`` counted, 336 port registers were found
against sign-off's 339, and no other was more than 25.7 ps off.

The move itself was found. The router, however, stopped with DRT-1231 on
the same pin as in the reroute trial after its 17-minute first pass; with
that net torn up as well, its first pass found 884 markers (831 M1 and M2
spacing) against the 2 that the flow saved, and the second pass 852. The
run was stopped there after 48 minutes, for the memory of the release run's
routes, and wrote nothing. The incremental route in a new session does not
converge on this layout; the next trial is to tear up every wire, keep the
global routes, and route the whole partition again. The flow's port register
step should also count the ``scan_out`` chain ends. A trial of the tree stage
alone on the partition's placement (two threads, the skip list without
``scan_out*``, not committed) found it at the tree's estimate and moved it::

    cfix: 336 port registers of clk, mean 322.9 ps at slow
    cfix: port register g_compare\[1\].u_compare.hit\[7\]$_DFF_P_ 32.2 ps off the mean, moved to clknet_leaf_51_clk_regs (its registers 13.3 ps off)
    cts slow  setup wns     83.0 tns        0.0 ps
    cts slow  hold  wns     16.8 tns        0.0 ps

That change rebuilds the partition from its tree, and the top after it, and
has not been routed.

Unchanged reload trial
----------------------

To separate the ECO's edits from the router, the routed partition of the
flow at 06cdbc6 (``5_2_route.odb``) was read into a new OpenROAD session with
nothing changed and given ``detailed_route -droute_end_iter 1`` at four
threads (``read_db``, ``set_thread_count 4``, ``detailed_route``; no
Liberty, no global route)::

    Completing 30% with 168 violations.
    Completing 70% with 264 violations.
    Completing 80% with 387 violations.
    [ERROR DRT-1231] Pin u_stash.g_entry\[3\].entry_q\[26\]$_DFF_P_/SE does not have access point

The router finds hundreds of markers and the same missing access point on a
layout that it saved with two markers, so neither the ECO's edits nor the
margin keep-outs cause them: in a new session the router's first pass
rips up and routes the saved wires again, and the pin access it computes
around them differs from the one that routed them. An ECO on this layout
therefore costs about a full detailed route (55 minutes at eight threads);
the trial left to run is to destroy every wire, keep the global routes and
route the whole partition again. The trial was stopped by the error after
12.5 minutes and wrote nothing.
