firefinch-dfa integration notes
===============================

firefinch-dfa is a hard block of 541.08 x 270.54 um on ASAP7, built at
900 MHz with four hardened ``lookup_partition`` instances and seven SRAMs of
its own. You place it whole, from the views that ``make handoff-firefinch_dfa``
writes. This note is for you if you place it in a chip. The ports, registers
and ordering rules are in *firefinch-dfa interface*, and the structure is in
*firefinch-dfa specification*.

The figures here come from the clean ``make signoff`` run of commit
2cc4c70, which rebuilt both levels from the RTL to GDS and gave SIGNOFF
PASS at both (runs/fourth_clean_signoff.rst), and from the hand-off views
that ``make handoff`` wrote from that run's final databases, which pass every
view check. Figures marked "clean run" belong to that layout and will change
with the next build. They were read on its databases and views after the
run: the view checks' own logs, the Liberty tables, the LEF, the GDS, the
scan shift log, and sta sessions on the hand-off netlist and SPEF at SS
(insertion delays, and the paths behind the port arcs). Release 1.0's
layouts, from the clean run of commit af31f8c, had the same outline, pins
and bumps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 1,111 ps (900 MHz)
     - your core clock
   * - ``ctrl_clk``
     - 2,222 ps
     - ``clk`` divided by two, rising with every other rising edge of ``clk``
   * - both, in shift mode
     - 10,000 ps
     - the tester

``ctrl_clk`` must come from the same source as ``clk``. The block has no
synchroniser between the two domains, because every path between them is
timed as a single-cycle path of ``clk``, so a ``ctrl_clk`` that is not
synchronous to ``clk`` in this way is not supported. The insertion delay of
your divider must be balanced against ``clk`` at the block's ports within the
clock uncertainty of 30 ps for setup and 8 ps for hold.

The block's own clock trees start at its ports. In the clean run at SS,
without derate and with each clock port at the transition of the timing
models (below), ``clk`` reaches the partitions' clock pins 450 to 520 ps after
its port, the top's 10,142 registers 677 to 815 ps and its SRAMs' clock pins
677 to 768 ps after it, and ``ctrl_clk`` reaches its 98 registers 766 to
774 ps after its port. Each register's figure is its active edge's latency
midway between early and late, as the sign-off tool's SDC helper measures
it. The figure of the top's registers is an estimate, because their tree
also drives the SRAMs' clock pins. The port budgets below count from the mean clock arrival at the
block's registers, so your registers on the other end of a port must be
clocked as late, or you time the ports with the timing models, which count
from the clock ports.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - scan state, packet buffer, queues, counters, ``CTRL.enable``, flow
       records (by a sweep of 256 cycles after release)
     - hash masks, staging registers, stash, start states, bank and root
       SRAMs
   * - ``ctrl_rst_n``
     - 8 ``ctrl_clk`` cycles
     - the AXI4-Lite handshake
     - everything on ``clk``

Both resets may be asserted at any time, alone or together, and need no
relation to the clocks. Each reaches only its own synchroniser, within one
core period of its port. ``s_axis_tready`` stays low until the flow sweep
after a core reset has ended.

Software sequence
-----------------

1. Write the hash masks ``M0`` and ``M1``.
2. Write the staging registers and commit every one of the 1,024 buckets,
   empty ones included, since the bank SRAMs are not cleared by any reset.
3. Write the eight stash entries, invalid ones with the valid bit 0.
4. Write the 256 root entries and the 16 start states.
5. Set ``CTRL.enable``.

To change the hash, clear ``CTRL.enable``, wait until ``STATUS.idle`` reads
1, and repeat steps 1 to 5. Buckets, stash and root entries may be changed
at any time, and a cuckoo move must write the new bucket before clearing the
old one. After a core reset only step 5 is needed.

Every table write goes to all four partitions, so the four stay identical.
Reads come from the partition that ``READ_SELECT`` names.

Port budgets
------------

Every port is driven and loaded as a ``BUFx4_ASAP7_75t_R`` with 5 fF. The
payload stream has 450 ps of the cycle outside the block in each direction,
the match stream 500 ps, and AXI4-Lite 1,000 ps of the 2,222 ps ``ctrl_clk``
cycle. The functional constraints take these budgets from the mean clock
arrival at the block's registers, which the sign-off tool's SDC helper
measures on the layout.

Pins
----

The signal pins sit on two edges, in the order that the floorplan generator
records beside the flow. The payload bits follow the packet buffer's bit
order, which puts ``s_axis_tdata[0]`` at the west end. Positions are pin
centres along the edge from the die's south-west corner, read from the
clean run's routed database. South pins are 0.024 um wide and 0.2 um deep
on M5, at a pitch of 0.24 um that skips each pair of M5 supply straps every
5.4 um. West pins are 0.024 um tall and 0.2 um deep on M4, at a pitch of
0.192 um. Buses run from bit 0 upwards.

==========================================  =====  =====  ===================
pins                                        edge   layer  position (um)
==========================================  =====  =====  ===================
``s_axis_tvalid``                           south  M5     x = 221.004
``s_axis_tready``                           south  M5     x = 221.244
``s_axis_tlast``                            south  M5     x = 221.484
``s_axis_tuser[0]`` to ``[16]``             south  M5     x = 221.724 to 226.092
``s_axis_tkeep[0]`` to ``[31]``             south  M5     x = 226.332 to 234.828
``s_axis_tdata[0]`` to ``[255]``            south  M5     x = 235.068 to 302.604
``m_axis_tdata[0]`` to ``[63]``             south  M5     x = 302.844 to 319.548
``m_axis_tvalid``                           south  M5     x = 319.788
``m_axis_tready``                           south  M5     x = 320.556
``clk``                                     west   M4     y = 4.236
``rst_n``                                   west   M4     y = 4.428
``ctrl_clk``                                west   M4     y = 4.620
``ctrl_rst_n``                              west   M4     y = 4.812
``scan_en``                                 west   M4     y = 5.004
``test_mode``                               west   M4     y = 5.196
``scan_in[0]`` to ``[29]``                  west   M4     y = 5.388 to 10.956
``scan_out[0]`` to ``[29]``                 west   M4     y = 11.148 to 16.716
``s_axil_araddr[0]`` to ``[15]``            west   M4     y = 16.908 to 19.788
``s_axil_arready``                          west   M4     y = 19.980
``s_axil_arvalid``                          west   M4     y = 20.172
``s_axil_awaddr[0]`` to ``[15]``            west   M4     y = 20.364 to 23.244
``s_axil_awready``                          west   M4     y = 23.436
``s_axil_awvalid``                          west   M4     y = 23.628
``s_axil_bready``                           west   M4     y = 23.820
``s_axil_bresp[0]`` to ``[1]``              west   M4     y = 24.012 to 24.204
``s_axil_bvalid``                           west   M4     y = 24.396
``s_axil_rdata[0]`` to ``[31]``             west   M4     y = 24.588 to 30.540
``s_axil_rready``                           west   M4     y = 30.732
``s_axil_rresp[0]`` to ``[1]``              west   M4     y = 30.924 to 31.116
``s_axil_rvalid``                           west   M4     y = 31.308
``s_axil_wdata[0]`` to ``[31]``             west   M4     y = 31.500 to 37.452
``s_axil_wready``                           west   M4     y = 37.644
``s_axil_wstrb[0]`` to ``[3]``              west   M4     y = 37.836 to 38.412
``s_axil_wvalid``                           west   M4     y = 38.604
``VDD``                                     face   M9     55 squares of 2 x 2 um on the VDD bumps
``VSS``                                     face   M9     50 squares of 2 x 2 um on the VSS bumps
==========================================  =====  =====  ===================

Power and IR drop
-----------------

Feed each rail from bumps on a 50 um grid. The VDD bumps stand at x = 25 to
525 um and y = 25 to 225 um, and the VSS bumps at x = 50 to 500 um and
y = 50 to 250 um, both in steps of 50 um, so the VSS grid is offset by 25 um
in x and y. The block's grid rises to them on M8 and M9, which carry only
the supplies, as straps 2 um wide in pairs every 10 um, with a strap of each
layer through every bump.

The static drop inside the block is shared between the levels. The top's
figure is measured from the block's bumps, as the only sources, to the top's
cells and the partitions' supply pins, and each partition's from its own
supply pins to its cells, so the two add.

.. list-table::
   :header-rows: 1

   * - level
     - allowed static drop
     - clean run (estimate)
   * - top
     - 2% (14 mV of 0.7 V)
     - 1.63% (11.4 mV)
   * - each partition
     - 1% (7 mV)
     - 0.75% (5.3 mV)
   * - block, bump to cell
     - 3%
     - within 2.38%

The top's figure comes from the sign-off of the clean run and the
partition's from the sign-off of its partition. Both rest on the power
figures, and so on the SRAMs' typical views, which makes them estimates.
Your package and grid up to the bumps come on top of the 3%.

Outline and keep-outs
---------------------

The block is a rectangle of 541.08 x 270.54 um with its origin at the
south-west corner. Its LEF obstructs M1 to M9 over the whole outline, so no
wire of yours may cross it, and signals enter only at the pins above. The
partitions stand 1.1 um inside the west and east edges, and the SRAMs and
partitions have placement halos of 2 um.

The GDS carries those halos as placement blockage shapes on layer 31/0, which
is not in the kit's layer map. In the clean run they stay inside the
outline, 1.08 um from the west, east and north edges, and the LEF's
obstructions end at the outline. Drop that layer when you merge the block.
The GDS cells of the SRAMs are empty, because the kit has no layout for
them. You replace them with your SRAMs' layouts, which
must match the kit's abstracts: ``fakeram7_256x256``, ``fakeram_256x64`` and
``fakeram7_128x64`` at the top, ``fakeram_256x128``, ``fakeram7_256x32`` and
``fakeregfile_64x64`` in each partition.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
   * - 8:0
     - the top's flops on ``clk``
   * - 9
     - the top's flops on ``ctrl_clk``
   * - 10 + 5p to 14 + 5p
     - the five chains of partition ``u_partition_p``

Chains hold at most 1,200 flops, and the clean run's routed top shifted
31,837 flops through its 30 chains. Every scan flop is an ASAP7 ``SDFHx*``
with an inverting output, so each chain inverts once per flop. Hold
``test_mode`` and ``scan_en`` at 1 while shifting and ``test_mode`` at 1 during
capture. The reset synchronisers are bypassed in test mode, so the tester
drives the resets directly.

Shift ``clk`` and ``ctrl_clk`` at 100 MHz. The shift constraints time both
clocks with aligned edges and give the tester 2,000 ps in and out on every
port, ``scan_in[9]`` and ``scan_out[9]`` from ``ctrl_clk`` and the other scan
ports from ``clk``. Flops on the two clocks sit on separate chains, so the
tester may skew the two clock edges. The clean run's views count chain 9's
ports from ``ctrl_clk`` as well. The chains and the shift test are described
in *Scan chains and the shift test*.

Timing views
------------

Each Liberty file holds one corner, written in a session that read only that
corner's cells:

.. list-table::
   :header-rows: 1

   * - file
     - cells
     - SRAMs
   * - ``_slow.lib``
     - SS, 0.63 V, 100 C
     - typical, 0.7 V, 25 C
   * - ``_typical.lib``
     - TT, 0.7 V, 25 C
     - typical, 0.7 V, 25 C
   * - ``_fast.lib``
     - FF, 0.77 V, 0 C
     - typical, 0.7 V, 25 C

The SRAMs have typical views only, so every figure that rests on them is an
estimate at SS and FF. No port arc of either model rests on them, because the
paths behind every port arc start or end at a flop, a clock gate or a
partition pin, never at an SRAM (clean run: at SS in functional mode, the
setup and hold paths from every input reach 948 endpoints and those to every
output start at 584 points, and none is an SRAM pin). What rests on the
SRAMs is the block's internal timing, which the sign-off and flat timing
derate by 10% on the SRAMs against 5% on the cells, the power figures, and
the SRAMs' clock pin loads inside the clock tree figures.

Read the models with these caveats:

- The models are written from the functional constraints without
  ``set_driving_cell`` and ``set_load``. Each clock port is taken at the
  transition that the functional constraints' driver (BUFx4) gives it on the
  clean run's layout: ``clk`` at 74, 49 and 35 ps and ``ctrl_clk`` at 14, 10
  and 7 ps at SS, TT and FF (the library comment names them); the clock
  latency inside the model depends on it. Since commit 1e61b50 (the method
  of runs/partition_views.rst) each input's setup and hold is a table over
  the data pin's transition (5, 40, 160 and 640 ps) that carries the block's
  own derates (5% on cells and wires, 10% on the SRAMs), since a derate that
  you set does not reach a check. The clock-to-output arcs carry no derate:
  apply your own to them, with twice the cell derate on the SRAMs as the
  functional constraints do. The resets' setup bounds stay as written, at an
  ideal edge without derate, since they come from a path delay bound.
- Arcs are taken from the clock ports with no source latency, so the block's
  clock trees lie inside them. At SS every input's setup figure is negative
  (-760 to -56 ps) and its hold figure lies between 241 and 647 ps over the
  tables' transitions (clean run).
- The clock-to-output tables hold the delay at the table's load alone. At a
  given load they read within 1.95 ps of the layout (clean run, all
  corners), ``m_axis_tvalid`` among them, whose port buffer stands within
  2 um of its pin (29 um in the sixth build, whose tables read 7.5 to 16.9 ps
  early there). The partition's
  models carry no output load either and read within 0.01 ps of its layout.
- The clock tree path figures of ``clk`` are those of the timer's latency
  report, which mixes the partitions' clock pins with the registers. At SS
  the ``max_clock_tree_path`` rise (524 ps) is a partition's clock pin and
  the ``min_clock_tree_path`` rise (666 ps) a register, so the maximum lies
  below the minimum (clean run). Take the insertion delays from the Clocks
  section instead.
- ``scan_en`` and ``test_mode`` are held at 0 and have no arcs, so the models
  cover functional mode only. Time shift mode flat, from the netlist, the
  SPEF and the shift constraints.
- The top's resets have setup arcs only, from the one-period bound on their
  wires, and no hold arcs.
- ``VDD`` and ``VSS`` appear as plain input pins without timing, not as power
  pins.
- The partition's views are written one corner a session from its routed
  database and SPEF and its functional constraints without
  ``set_driving_cell`` and ``set_load``, by ``flow/lookup_partition/abstract.tcl``
  (since commit 5ddb464). Their ``clk`` pin is taken at the transition that
  the top's tree gives there (29, 21 and 17 ps at SS, TT and FF; the library
  comment names it). Each input's setup and hold are tables over the data
  pin's transition (5 to 640 ps) that carry the partition's derates, since
  the top cannot derate a check; clock-to-output arcs carry no derate, and
  the top derates them. Before that commit the checks were single numbers at
  an ideal edge without derates, and read hold into the partitions between
  10.7 ps better and 22.2 ps worse than flat timing (runs/partition_views.rst).
  The clock-to-output arcs still read hold out of the partitions 22.2 ps (FF)
  to 40.3 ps (SS) better than flat timing (clean run), since one table per
  edge serves both setup and hold. The views are in the hand-off for flat
  timing with ``read_spef -path`` on each instance, and you don't need them
  to place the block.

Hand-off views
--------------

``make handoff-firefinch_dfa`` writes the views into ``build/handoff/firefinch_dfa``
from the routed top, with a ``MANIFEST`` of their checksums:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``firefinch_dfa.gds``
     - layout with the four partitions merged in and empty SRAM cells
   * - ``firefinch_dfa.lef``
     - abstract with pins and obstructions
   * - ``firefinch_dfa_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models, one corner each
   * - ``firefinch_dfa.v``, ``firefinch_dfa.spef``
     - routed netlist and its extracted parasitics
   * - ``firefinch_dfa_func.sdc``, ``firefinch_dfa_shift.sdc``
     - the constraints of each mode
   * - ``firefinch_dfa_model.sdc``
     - the functional constraints the timing models were written from
   * - ``lookup_partition/``
     - the partition's netlist, SPEF, LEF, Liberty and constraints

The ``MANIFEST`` lists the 18 other files, and ``sha1sum -c MANIFEST`` in
that folder passes on every line (clean run).

Checking the views
------------------

``make check-views-firefinch_dfa`` checks every view against what it came
from and fails at the end if any check failed. By default it reads
``build/handoff/firefinch_dfa`` after ``make handoff-firefinch_dfa``, the
routed databases of both levels under ``build/``, and the repository's
constraints. Its variables point it elsewhere: ``VIEWS_DIR`` at the views,
``VIEWS_TOP_RESULTS`` and ``VIEWS_PARTITION_RESULTS`` at the routed results,
``VIEWS_CONSTRAINTS`` at the constraints the views were written from, and
``VIEWS_OUT`` at the output folder, ``build/viewcheck`` by default.
``make check-views-faults-firefinch_dfa`` damages a copy of each view and
fails unless each check fails on its copy with the damage named. Each check
prints what it compares and ends with ``PASS`` or ``FAIL``, and a missing
file, a tool that does not run or a section that it cannot parse fails it.
Timing figures are compared within 5 ps. The sampled inputs are
``s_axis_tvalid``, ``m_axis_tready`` and, for each clock, those with the
largest setup and hold figures, and the sampled outputs ``s_axis_tready``,
``m_axis_tvalid`` and the latest output of each clock. In the partition the
sampled inputs are ``fill_data[32]``, ``done_credit`` and the two with the
largest figures. A model whose library comment names a clock transition (the
partition's, since commit 5ddb464) is timed the way it was written: that
transition at the clock pin, the constraints' derates for the checks, and
each input at every transition of its tables. Its damaged copy raises
``fill_data[32]``'s first setup figure by 20 ps.

.. list-table::
   :header-rows: 1

   * - check
     - compared
     - clean run
   * - ``files``
     - Every view present and not empty, and every ``MANIFEST`` checksum.
     - PASS
   * - ``lef``
     - Each level's size, pin names, directions, uses and pin shapes against
       its routed database. The top's pin edges and order against the pin
       order, and its supply pins against the bumps.
     - PASS
   * - ``gds``
     - Top cell, bounding box and outline against the die, every macro's
       place and orientation, every pin shape and label. The partition cell
       must hold layout and match its outline.
     - PASS
   * - ``liberty``
     - Each level's pins, directions and buses against its netlist at every
       corner. Setup and hold arcs on every timed input, a clock arc on every
       output not tied off and clock tree paths on the clocks. Each corner's
       voltage and temperature against the kit's, and the corners alike.
     - PASS
   * - ``timing``
     - Each level's clock tree paths, setup and hold of sampled inputs and
       clock to output of sampled outputs against sta on its netlist and
       SPEF, one corner a session.
     - PASS. Clock to output of every sampled output, ``m_axis_tvalid``
       included, agrees within 1.95 ps at the top, and inputs and clock trees
       within 0.01 ps. The partition's agree within 0.01 ps.
   * - ``spef``
     - Each level's design name, ports and nets against its netlist. Every
       net with two connections or more must be present once.
     - PASS
   * - ``sdc``
     - The four constraint files against their sources and every port they
       name against the netlists. The model's constraints against the
       functional ones.
     - PASS

The checks don't cover the layout inside the GDS beyond pins and macro
places (DRC and LVS are sign-off's), the LEF's obstructions beyond their
staying inside the outline, the Liberty's capacitance and power figures, the
timing arcs that are not sampled, shift mode, the SPEF's parasitic values,
and the partition's GDS against its own database.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``flow/firefinch_dfa/pin_order.txt``
     - the pin order, written by ``scripts/floorplan_top.py`` and placed by
       ``flow/firefinch_dfa/pins.tcl``
   * - ``flow/firefinch_dfa/power_sources.toml``
     - the bumps, one source each
   * - ``flow/firefinch_dfa/pdn.tcl``
     - the top's power grid
   * - ``flow/firefinch_dfa/handoff.tcl``
     - the top's LEF and Liberty
   * - ``flow/common/views.mk``, ``scripts/check_views.py``
     - the view checks
   * - ``constraints/firefinch_dfa_func.sdc``, ``_shift.sdc``
     - the top's constraints of each mode
   * - ``signoff/firefinch_dfa.limits.toml``, ``signoff/lookup_partition.limits.toml``
     - each level's limits, the IR drop share among them
