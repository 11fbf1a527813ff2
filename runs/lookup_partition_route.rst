Partition routing
=================

Global routing of ``lookup_partition`` (``make route-lookup_partition``)
starts from the clock tree's database, repairs design rules, setup and hold
on global-route parasitics at both corners, and then routes in detail on
M2 to M6 with 8 threads.

First floorplan: mirrored macros
--------------------------------

The first floorplan placed way 0 bank 1 and the root table and window of
lane 1 mirrored about the y axis (MY), so that their pins faced the logic
column. Global routing met no overflow (25%, 402,748 um) and repair ended at
+37.8 ps. Detailed routing stopped in its first iteration, after 3.5
minutes::

    Failed to find a path between pin g_way\[0\].g_bank\[1\].u_bank.u_macro/rd_out[2] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net g_compare\[0\].u_compare.bank1_data\[2\] in worker of routeBox ( 15960 55860 ) ( 19950 59850 ).

All 20 failures were east-edge pins of the three MY macros. An M5
obstruction over the pin columns left the same failures, and vias in pins
from M1 to M4 left every macro pin without an access point (DRT-0073), so
both were taken out again.

A scratch copy of the flow then placed those three macros R180 at the same
places. Detailed routing reached their pins but stalled at 1,606 markers
after iteration 8, 1,626 of 1,677 of them at the west pins of the lane 0
window (fakeregfile_64x64, R0). The window has 210 pins at 96 nm pitch, and
at y = 113.72 um none of them lay on an M4 track::

    [WARNING DRT-0419] No routing tracks pass through the center of Term g_lane\[0\].u_window.u_window.u_macro/rdata_out[0]

Cause
-----

Every M4 pin of the three macro types has its centre 12 nm above a multiple
of 48 nm from the macro's origin, and the block's M4 tracks lie at 12 nm plus
a multiple of 48 nm. In R0 a macro's pins are therefore on the tracks only
when its y is a multiple of 48 nm. MX and R180 count the pins from the top
edge, so there the condition moves by the macro's height (84 and 42 um are
multiples of 48 nm, 28 um is not). The outline puts the middle of the column
at 141.72 um, which is 24 nm off that grid, so every macro placed R0 was off
the tracks and every one placed MX or R180 was on them:

.. list-table::
   :header-rows: 1

   * - macro
     - y (um)
     - R0 or MY
     - MX or R180
   * - way 0 banks
     - 57.72
     - 24 nm off
     - on the tracks
   * - way 1 banks
     - 141.72
     - 24 nm off
     - on the tracks
   * - root tables
     - 141.72
     - 24 nm off
     - on the tracks
   * - windows
     - 113.72
     - 8 nm off
     - on the tracks

Fix
---

``scripts/floorplan.py`` now places the east banks and the lane 0 root and
window MX, and the west banks and the lane 1 root and window R180. Every bank
keeps its pins towards the logic, and no macro is mirrored about the y axis.
After placing each macro, the floorplan hook reads the M4 track grid and the
macro's M4 pin shapes from the database and moves the macro down onto the
tracks. At the present outline none has to move::

    [INFO FLW-0803] g_lane\[0\].u_window.u_window.u_macro MX: moved down 0 to the M4 tracks (origin 12, pitch 48)

The same hook, given the lane 0 window and way 0 bank 0 turned R0 on a copy
of the floorplan, moved them down 8 and 24 nm, as the table predicts. The
floorplan check now expects the banks MX (east) and R180 (west), and fails on
a copy with way 0 bank 1 turned MY::

    check_floorplan: FAIL way 0 bank 1 (g_way\[0\].g_bank\[1\].u_bank.u_macro) is MY, planned R180

With the new floorplan the detailed router reports no pin off the grid
(no DRT-0418 or DRT-0419, against 342 and 208 in the trial).

Results
-------

Placement with the new floorplan met setup at +159.5 ps at SS with ideal
clocks (+165.3 ps in the trial). The clock tree met +121.2 ps setup at SS and
+17.2 and +9.9 ps hold at SS and FF, with 3,909 hold buffers. Global routing
had no overflow at 25.0% of the resources (399,639 um), found no setup miss
and added 340 hold buffers for 309 endpoints, leaving +59.5 ps::

    Total          2262159        565952           25.02%             0 /  0 /  0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 340 hold buffers.

Detailed routing converged where the trial had stalled:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - trial, lane 0 window R0 off the tracks
     - 15,514
     - 4,008
     - 3,361
     - 1,742
     - 1,701
     - 1,677
   * - every macro MX or R180 on the tracks
     - 14,731
     - 2,600
     - 1,910
     - 55
     - 3
     - 3

Iterations 0 to 3 took 14, 17, 15 and 12 minutes on 8 threads, with the top's
detailed route sharing the machine. The three markers after iteration 5
(``5_route_drc.rpt-5.rpt``) are M4 spacing, one of them between a hold
buffer's net and VSS on M3 at (38.95, 75.84) um. The other two lie where the
way 0 banks meet the way 1 banks. Way 0 bank 0 (MX) and way 0 bank 1 (R180)
have ``rd_out[0]`` 48 nm below their top edge, and the wire onto that pin
runs too close to the M4 obstruction of the bank abutting above::

    violation type: Metal Spacing
        srcs: inst:g_way\[1\].g_bank\[0\].u_bank.u_macro net:g_compare\[0\].u_compare.bank0_data\[0\]
        bbox = (83.9360, 141.6720) - (83.9600, 141.7200) on Layer M4

The router cannot move a macro, so these two will stay unless the floorplan
leaves a gap of one M4 pitch or more (a multiple of 48 nm, to keep the pins on
the tracks) between the two banks of a column. The floorplan check now
requires the banks to abut, so it would need to change as well. Neither was
changed here.

Gap between the banks
---------------------

Commit 2d75248 moved the way 0 banks down by a gap of 0.288 um (six M4
pitches, so the pins stay on the tracks) and changed the floorplan check to
expect a gap of one to ten pitches. The partition was then rebuilt from the
floorplan (``make place-lookup_partition`` and the stages after it, 8
threads, the top's detailed route sharing the machine). The floorplan check
passed at 51.66% utilisation, and placed setup at SS was +161.8 ps, with
+161.8 to +241.7 ps at the macros' address pins (``3_place_timing.rpt``).

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS hold WNS
     - FF hold WNS
     - notes
   * - placement, ideal clocks
     - +161.8 ps
     -
     -
     -
   * - clock tree, repaired
     - +152.4 ps
     - +15.4 ps
     - +9.8 ps
     - 3,674 hold buffers
   * - global route, repaired
     - +79.3 ps
     -
     -
     - no overflow (29.0% M2, 40.2% M3), 319 hold buffers
   * - final, extracted
     - +83.2 ps
     - +10.5 ps
     - +2.2 ps
     - FF setup +284.6 ps

Detailed routing took 64.5 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 14298.   (iteration 0, 13.7 min)
    [INFO DRT-0199]   Number of violations = 2594.    (iteration 1, 18.6 min)
    [INFO DRT-0199]   Number of violations = 1921.    (iteration 2, 17.1 min)
    [INFO DRT-0199]   Number of violations = 39.      (iteration 3, 8.2 min)
    [INFO DRT-0199]   Number of violations = 6.       (iterations 4 and 5)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 6, stubborn tiles)

The six markers left after iteration 5 were M3 spacing between signal wires
and the VSS via stack, not the bank edges. Fill, the final report and the GDS
followed (``6_final.odb``, ``6_final.gds``, 12,138 um2 of cells at 54%
utilisation by the flow's count). The final report's skew line (194 ps
between a merge register and a context's clock gate) is the tree's gated
branches against its free ones, and timing passes with it.

Margin keep-outs, scan output buffers and slew margins
-----------------------------------------------------

The sign-off run on that layout failed only where ``signoff/pending`` still
listed missing files, and on two real items::

    fail slew/func/SS: 32 pins over; worst _60807_/A2 0.3408 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

Its views also differed from the ones that the top was built with: the
obstruction of every layer began at x = 0.325 um in place of 0.864 um,
because the router had run five nets up the west die margin around the
bank there. Commit 27f4a85 therefore added keep-outs on M1 to M6 over the
west, east and north margins, a ``BUFx2`` between each chain's last flop and
its ``scan_out`` port (the stitcher had connected ``scan_out[0]`` straight to
a flop that also feeds logic), and slew and capacitance margins of 20% for
repair. The partition was rebuilt from the floorplan.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS hold WNS
     - FF hold WNS
     - notes
   * - placement, ideal clocks
     - +165.0 ps
     -
     -
     - floorplan check passes, 51.66%
   * - clock tree, repaired
     - +116.4 ps
     - +16.8 ps
     - +9.8 ps
     - 3,764 hold buffers
   * - global route, repaired
     - +104.0 ps
     -
     -
     - no overflow (29.8% M2, 41.0% M3), 218 hold buffers
   * - final, extracted
     - +101.5 ps
     - +5.4 ps
     - +5.3 ps
     - FF setup +254.0 ps

Detailed routing took 59.6 minutes. It reached 47 markers at iteration 3
and then held 2 until iteration 60::

    violation type: Metal Spacing
        srcs: obstruction: ... net:g_compare\[1\].u_compare.bank1_data\[0\]
        bbox = (17.5600, 225.6720) - (17.6690, 225.7200) on Layer M4

The way 1 banks are flush with the north core edge, and the wire onto their
``rd_out[0]`` pin, 48 nm below it, lies within M4 spacing of the north
keep-out, where there is no metal. ``flow/lookup_partition/post_detail_route.tcl``
now removes the 18 keep-outs after routing (``POST_DETAIL_ROUTE_TCL``), so
they steer the router and are not part of the saved layout. For this run the
same script was applied to the saved ``5_2_route.odb`` before fill and the
final stage, which is what the hook does inside the routing session. The
partition's new LEF equals the one that the top was built with.
