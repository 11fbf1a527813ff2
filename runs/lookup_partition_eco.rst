Partition ECO stage
===================

``flow/common/eco.tcl`` changes a routed partition and routes it again. A
first session runs the router's own check on ``5_2_route.odb`` and extracts
its parasitics. A second one reads them at both corners, makes its edits
(``ECO_STEP`` repair, hold or route), places only new and resized cells,
tears up the changed nets, routes in detail and writes ``5_3_fillcell.odb``,
from which ORFS's ``do-5_route`` and ``do-finish`` go on. The targets are in
``flow/common/eco.mk``.

Before
------

The earlier trials of the stage all stopped in the router:

.. list-table::
   :header-rows: 1

   * - trial
     - edits
     - router
   * - first, bank gap layout, four threads
     - 19 new cells, 36 nets torn up
     - 634 markers after the first pass, 471 in the second, stopped there
   * - second, signed-off layout of a58e471, eight threads
     - 7 new cells, 12 nets
     - 519 in the first pass (423 M1 and M2 spacing), stopped after 11.4 minutes
   * - clock ECO, layout of 06cdbc6, four threads
     - one port register moved to another leaf net
     - DRT-1231 after 17 minutes. With that net torn up, 884 after the first
       pass (831 M1 and M2 spacing) and 852 after the second, stopped at 48 minutes
   * - unchanged reload, layout of 06cdbc6, four threads
     - none, ``detailed_route -droute_end_iter 1`` only
     - DRT-1231 after 12.5 minutes, at 387 markers

The last one showed that the router finds the markers and loses the access
point without any edit::

    Completing 80% with 387 violations.
    [ERROR DRT-1231] Pin u_stash.g_entry\[3\].entry_q\[26\]$_DFF_P_/SE does not have access point

None of them wrote a database. The clock ECO's aim (the port register
``hit[7]``) was met at the tree instead, by counting the ``scan_out`` chain
ends in the flow's port register step.

Cause
-----

All the runs below start from a copy of the second release run's routed
partition (SHA-1 ``9de9072`` of ``5_2_route.odb``, 2 markers at the end of
its route, both against the north keep-out), in a work area of their own on
three threads.

The stage's route and the flow's agree in everything the flow sets. The
routing layers (M2 to M6, clocks M4 to M6), the tracks and the 407,147
global-route guides are stored in the database, and a new session reads the
same. The platform sets no via-in-pin layers, so the flow's route got
``-droute_end_iter 64 -verbose 1`` and report options only, and the stage
now builds its arguments as ORFS's detailed route stage does. The
incremental global route of a new session keeps the stored guides. The flow
routes with the margin keep-outs in place and removes them afterwards, and
so does the stage. The routed database has no fill, so the fill follows the
route in both. A ``pin_access`` session on the copy chose the same access
point as the saved one for all 137,905 pins.

What differs is the layout that the router reads back. Its own check
(``drt::check_drc``) finds 746 markers on 239 nets of the unchanged layout,
where its route ended with 2 and sign-off's router check and DRC found none
on the same database (Partition sign-off, Second release run)::

    Lef58EolKeepOut 501   Metal Spacing 124   Lef58SpacingEndOfLine 78
    Corner Spacing 35     Min Width 8         (M2 329, M5 186, M3 177, M4 54)

698 of them lie within one net and 48 between two. 591, the 48 among them,
lie within 30 nm of a multiple of 3.99 um, seven of the router's 0.57 um
gcells, which is the size of its routing windows in the first passes. In a
check of the whole partition in one session on the same copy, 724 of the
746 sit on a piece of wire between two vias, most of them 30 to 60 nm long,
as if the piece were not there. The net ``_26820_``, for one, is a single
such piece, and the marker lies on it::

    violation type: Lef58EolKeepOut
        srcs: net:_26820_
        bbox = (72.0770, 31.9500) - (72.1030, 31.9500) on Layer M2

    + ROUTED M2 ( 72063 31941 ) ( 72117 * )
    NEW M1 ( 72117 31941 ) VIA12
    NEW M1 ( 72063 31941 ) VIA12 ;

A routed layout loaded in a new session therefore starts with these markers.
The router's first pass works on them among the saved wires, and on this
partition stopped each time with DRT-1231 on a pin (the scan enable of
``entry_q[26]``) whose net shows no marker. Why that pin loses its access
point was not found.

Fix
---

* The first session runs the router's check on the routed layout in strips
  12 um high and writes ``5_eco_reread_drc.rpt``. The second tears up the
  wires of every net it names, with the changed nets, so that they are
  routed afresh along their guides. The check cannot run in the second
  session: a router once loaded there keeps its own copy of the layout.
* The route takes the flow's own arguments, built as ORFS's detailed route
  stage builds them, with the margin keep-outs added again.
* Where the router still stops with DRT-1231, the stage tears up that pin's
  net and routes again, up to ``ECO_ROUTE_ATTEMPTS`` (3) times, as the
  closing notes advise ("closing: tool traps between a stock flow and
  sign-off", section asap7, at 20,000 cells and more).
* After the route the stage checks antennas and unrouted nets, and stops
  with ``FLW-0946`` on any router marker but those against the margin
  keep-outs, which go right after. The marker report and the router's own
  count must agree.
* ``global_route -start_incremental`` now comes before every edit. The port
  and clock buffers used to come before it.
* ``ECO_STEP route`` makes no edit, and ``ECO_STEP hold`` buffers the
  ``ECO_HOLD_BUFFERS`` worst hold endpoints of standard cells with
  ``insert_buffer -buffer_name -net_name``.

Runs
----

Each run is ``make -f Makefile -f flow/common/eco.mk
PARTITION_WORK=build/ecowork FLOW_CORES=3`` with the target named, on the
copy described above.

.. list-table::
   :header-rows: 1

   * - run, target
     - time
     - router markers
     - outcome
   * - extraction, whole partition in one check (the ``5_2_route_eco.spef`` file)
     - 3.5 min
     - none
     - killed by the kernel for memory at 35.8 GB
   * - extraction, in strips (the same)
     - 6.0 min, 7.3 GB
     - 815 read back (746 once the overlaps count once), on 239 nets
     - check and parasitics written
   * - hold step with a bad router argument (``eco-hold-lookup_partition
       ECO_HOLD_BUFFERS=20 DETAILED_ROUTE_ARGS=-bogus``)
     - 50 s
     - none
     - 20 buffers placed, 40 nets changed, all with guides. Stopped with
       FLW-0943 as meant, and the target failed
   * - unchanged layout (``eco-check-lookup_partition``)
     - 84.8 min, 74.4 of them in the router, 17.1 GB
     - 2420, 529, 489, 17, then 2 or 3 to the last pass. 0 left, and 2 against keep-outs
     - routed clean, slack check failed at 2.2 ps
   * - 20 hold buffers (``eco-hold-lookup_partition ECO_HOLD_BUFFERS=20``)
     - 42.7 min
     - 2569 after the first pass, 2035 at 30% of the second
     - stopped (SIGTERM) to give the top's detailed route its memory
   * - 20 hold buffers, again
     - 15 min
     - 899 at 30% of the first pass
     - stopped (SIGTERM) for the same reason
   * - 20 hold buffers, third run (six threads, the machine otherwise
       running only the top's clock tree and global route)
     - 46.7 min, 42.6 of them in the router, 18.0 GB at the peak
     - 2569, 558, then 2 to the last pass. 0 left, and 2 against keep-outs
     - routed clean; final report and sign-off's layout and timing checks
       pass (below)

The unchanged layout's passes and end::

    eco: 815 markers on 239 nets read back, 239 nets to route
    eco: detailed route, attempt 1
    [INFO DRT-0199]   Number of violations = 2420.
    [INFO DRT-0199]   Number of violations = 529.
    [INFO DRT-0199]   Number of violations = 489.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 2.
    eco: 0 router markers, 2 more against the margin keep-outs
    route: 18 margin keep-outs removed
    eco: wrote 5_3_fillcell.odb

The 2 are those of the flow's own route (``bank1_data[0]`` and
``bank0_data[0]`` on M4 at y = 225.7 um). There was no DRT-1231. The final
report of the result (``do-5_route do-finish`` in the same target), against
the release run's:

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - unchanged layout through the stage
   * - router markers, those against keep-outs aside
     - 0
     - 0
   * - setup slack SS / FF (ps)
     - 48.0 / 263.1
     - 50.2 / 262.9
   * - hold slack SS / FF (ps)
     - 1.7 / -1.2
     - 1.5 / -1.2
   * - total wire length, vias
     - 326,646 um, 456,243
     - 326,654 um, 456,007

So the unchanged layout routes clean, but its slack is not the same. The
239 nets routed afresh, and the neighbours that the router moved to fit
them, gave the worst setup path (``cfg_addr_q[1]`` to
``u_table_write.cfg_rdata[12]``) 2.2 ps more, and hold at SS 0.2 ps less.
The target holds each figure to 1 ps of the report before, and failed::

    eco: slow setup wns 48.0 ps before, 50.2 ps after
    eco: slow hold wns 1.7 ps before, 1.5 ps after
    eco: fast setup wns 263.1 ps before, 262.9 ps after
    eco: fast hold wns -1.2 ps before, -1.2 ps after
    eco: final slack moved by more than 1.0 ps, or a figure is missing

The planted change's first two attempts were terminated to free memory for
the top's detailed route. The third ran to the end
(``make PARTITION_WORK=build/ecowork FLOW_CORES=6 eco-hold-lookup_partition
ECO_HOLD_BUFFERS=20`` on commit 808d397, then ``final-lookup_partition`` on
the same copy). The stage put a buffer in front of each of the 20 endpoints
with the least hold, the worst being ``cfg_addr_q[8]`` at -1.2 ps at FF::

    eco: before fast setup wns    263.1 ps, hold wns     -1.2 ps
    eco: cfg_addr_q[8]$_DFF_P_/D had -1.2 ps of hold, now behind eco_hold_buffer_0
    eco: 20 hold buffers added
    eco: 20 new cells, 40 nets changed
    eco: 815 markers on 239 nets read back, 279 nets to route
    eco: detailed route, attempt 1
    eco: 0 router markers, 2 more against the margin keep-outs
    eco: wrote 5_3_fillcell.odb

The 2 against keep-outs are the same two as before. There was no DRT-1231.
Sign-off ran on the result with the layout and timing checks
(``signoff run signoff/lookup_partition.toml -D work=build/ecowork --only
placement,routing,antenna,drc,lvs,parasitics,slack,electrical,clocks``)::

    SIGNOFF PARTIAL lookup_partition (not signed off): 8 passed; not applicable: antenna

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - 20 hold buffers through the stage
   * - router markers, those against keep-outs aside
     - 0
     - 0
   * - flow's final report, setup SS / FF (ps)
     - 48.0 / 263.1
     - 49.9 / 262.9
   * - flow's final report, hold SS / FF (ps)
     - 1.7 / -1.2
     - 21.4 / 7.1
   * - sign-off setup / hold slack (ps)
     - 48.0 / 0.5
     - 49.9 / 7.1
   * - sign-off cell area
     - 5,296 um2
     - 5,297.9 um2
   * - sign-off DRC, LVS, routing, clocks, electrical
     - pass
     - pass

So the stage changes a routed partition and routes it clean, and the
change did what it was for: hold at FF went from +0.5 ps to +7.1 ps at
sign-off. The copy is the release run's partition, not the current one,
and the other sign-off checks (bench, gate simulation, equivalence, power,
IR and the rest) were not run on it.

Checks
------

The marker count was run alone in ``tclsh``. The flow's own report gives it
0 markers and 2 against keep-outs. A report with a spacing marker between two
nets and an obstruction marker inside the core gives 2, and one without a box
stops it with FLW-0945. The slack comparison failed on the unchanged run
above, and on a report moved by 2.1 ps, one with a figure missing and a
missing report. FLW-0943 stopped the dry run above.

Not yet seen failing are FLW-0940 (unknown step), 0941 (changed net without
guides), 0942 (a marked net the block does not hold), 0944 (unrouted nets),
0946 in a routed session, 0947 (check missing or older than the routed
database, whose test sessions were terminated) and 0948 and 0949 (report and
router count disagree).

Open
----

* No ECO is part of ``make signoff``. The partition needs none at present
  (it passes with 6.5 ps of hold at FF), and a stage that runs only when the
  routed layout misses has not been written.
* The slack of the unchanged layout moves by up to 2.2 ps. Tearing up only
  the marked pieces, not whole nets, might keep it. Not tried.
* Each ECO costs full router passes over the partition, 75 minutes on three
  threads, however small the change.
* The tear-up on DRT-1231 was not needed in the run that finished, so it has
  not run.
* Why the router reads these pieces back with markers, and why the scan
  enable pin lost its access point, was not found.
* ``ECO_STEP repair`` (ports, clocks and timing) and ``eco-firefinch_dfa``
  were not run with the new route.
* ``flow/lookup_partition/reroute.tcl`` still routes in a new session
  without the tear-up.
