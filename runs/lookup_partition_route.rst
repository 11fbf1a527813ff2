Partition routing
=================

Global routing of ``lookup_partition`` (``make route-lookup_partition``)
starts from the clock tree's database, repairs design rules, setup and hold
on global-route parasitics at both corners, and then routes in detail on
M2 to M6.

Global route
------------

Global routing met no overflow on the first run, at 25% of the derated
resources::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              418653        122998           29.38%             0 /  0 /  0
    M3              558284        233952           41.91%             0 /  0 /  0
    M4              431396         87156           20.20%             0 /  0 /  0
    M5              481979        103273           21.43%             0 /  0 /  0
    M6              371745         24332            6.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 402748 um

Repair on global-route parasitics found 7 setup misses (worst -42 ps, on the
table read data ``u_table_write.cfg_rdata[16]``) and mended them with one Vt
swap, to +37.8 ps, and added 318 hold buffers for 321 endpoints.

Detailed route: mirrored macros
-------------------------------

Detailed routing stopped in its first iteration, after 3.5 minutes and
with a peak of 14.8 GB::

    Failed to find a path between pin g_way\[0\].g_bank\[1\].u_bank.u_macro/rd_out[2] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net g_compare\[0\].u_compare.bank1_data\[2\] in worker of routeBox ( 15960 55860 ) ( 19950 59850 ).

All 20 failures are pins of the three macros that the floorplan mirrors
about the y axis (MY): way 0 bank 1 (11 pins), and the root table and the
window of lane 1 (4 pins each). Their pins are 24 nm squares on M4 at the
east edge. The macros placed R0, MX and R180 routed, among them way 1
bank 1, which lies at the same x as way 0 bank 1 but is turned R180.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - pin edge
     - M4 pins on tracks
     - routed
   * - way 0 bank 0
     - R0
     - west
     - no
     - yes
   * - way 0 bank 1
     - MY
     - east
     - no
     - no
   * - way 1 bank 0
     - MX
     - west
     - yes
     - yes
   * - way 1 bank 1
     - R180
     - east
     - yes
     - yes
   * - lane 0 root and window
     - R0
     - west
     - no
     - yes
   * - lane 1 root and window
     - MY
     - east
     - no
     - no

Two fixes in the flow's own hooks failed:

- An M5 obstruction over each macro's pin column, in case the router took
  the pins through the M5 track that crosses them, left the same 20
  failures.
- Vias in pins allowed from M1 to M4 (``VIA_IN_PIN_MIN_LAYER`` and
  ``VIA_IN_PIN_MAX_LAYER``) left every macro pin without an access point
  (``[ERROR DRT-0073] No access point for g_lane\[0\].u_root.u_macro/rd_out[0]``).

Both were removed again.

Trial without mirrored macros
-----------------------------

To test the cause, a copy of the flow in a scratch folder placed the three
MY macros R180 at the same places, with every other setting unchanged. The
committed floorplan was not changed, since its check holds way 0 bank 1 to
MY. The trial went through placement (+165.3 ps at SS with ideal clocks),
the clock tree (+130.7 ps setup at SS, +18.7 and +8.7 ps hold at SS and FF,
3,481 hold buffers) and global route (no overflow at 24.8%, 395,748 um,
+103.4 ps after repair, 217 hold buffers). Detailed routing then reached
every pin of the R180 macros, but stopped converging:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 15,514
     - 4,008
     - 3,361
     - 1,742
     - 1,701
     - 1,677
     - 1,672
     - 1,608
     - 1,606

It was stopped during iteration 9, 50 minutes in. Of the 1,677 markers
after iteration 5, 1,626 lay between x = 40 and 45 um and y = 110 and 142
um, at the west pins of the lane 0 window (fakeregfile_64x64, R0), mostly
end-of-line keep-out on M4 and M5 (981), spacing (162) and shorts (155).
That macro has 210 pins at a pitch of 96 nm on its 28 um edge, and placed R0
at y = 113.72 um none of them lies on an M4 track (DRT-0419 for every one).
The lane 0 root, also R0 and off the tracks, has its pins at 288 nm and
routed.

What the floorplan needs
------------------------

Every macro whose pins face east must be turned R180 rather than MY, and
the lane 0 window must stand where its M4 pins fall on the tracks (M4
tracks lie at 12 nm plus a multiple of 48 nm), for example MX in its
place, as way 1 bank 0 is. Both are changes to ``scripts/floorplan.py`` and
to the planned orientations in ``scripts/check_floorplan.py``, and were not
made here. Until then the partition has no routed database, so there is no
GDS, no final timing and no views from the routed layout.
