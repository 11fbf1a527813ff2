Closure by class: fifth and sixth top builds, second partition rebuild
======================================================================

The release run of 66fdbbd left the partition signed off and the top open on
hold, port skew, one slew pin and two router markers, with the cell report
and flat timing failing. Each class below was traced to its cause on that
run's databases, fixed in the flow, and tried on a trial top build
(``build/topx``, six threads, the release run's partition views) through
placement, the clock tree and global route before the real builds started.
The figures after the fixes come from the builds named in each table.

Cell list
---------

The fourth top build's floorplan repair swapped
``u_packet_buffer.u_allocated.read_pointer[0]`` to
``DFFHQNx1_ASAP7_75t_SL``, which the cell list does not approve, and the scan
swap kept its Vt. Nothing stopped it before the final cell report. The flow
now checks every standard cell against ``approved_cells.txt`` after the
floorplan repair, the scan swap, placement repair, the clock tree and its
repair, global-route repair and the ECO (``check_approved_cells`` in the
common flow checks, error FLW-0896).

The check failed once on a planted SLVT flop (the release run's placed
partition, one ``SDFHx1_ASAP7_75t_L`` swapped to ``_SL`` in a scratch
session)::

    check: good: all 36034 standard cells are on the approved list
    [ERROR FLW-0896] planted: cells outside the approved list: SDFHx1_ASAP7_75t_SL (1: cfg_addr_q\[0\]$_DFF_P_)

It then failed on a real one. The trial top build stopped at its floorplan::

    [ERROR FLW-0896] floorplan repair: cells outside the approved list: DFFHQNx1_ASAP7_75t_SL (1: u_packet_buffer.u_allocated.read_pointer\[0\]$_SDFFE_PN0P_)

``DFFHQNx1_ASAP7_75t_SL`` is in ``DONT_USE_CELLS``, and the stock floorplan
repair's ``vt_swap`` move ignores that. The top's floorplan now repairs with
``SKIP_VT_SWAP`` set for that stage only (later repairs keep their threshold
swaps, and the check after each of them passed). The partition's floorplan
repair had made no such swap, so its flow is unchanged there. The scan swap
still gives an SLVT flop an LVT twin, as a second guard.

Scan chain order and hold buffers
---------------------------------

Chains were stitched by location after global placement, before the tree
exists. Neighbours in a chain then hang on branches that part high in a tree
of about 770 ps, and the shift path between them needs hold buffers. Counted
on the release run's final databases (``make hold-buffers-LEVEL``)::

    hold buffers: 19936 in all, 12808 on scan shift paths (10229 scan inputs)     (top)
    hold buffers: 4282 in all, 3130 on scan shift paths (5402 scan inputs)        (partition)

After the tree is built and balanced, and before timing repair, each clock's
chains are now stitched again in the order of a walk down that clock's tree,
nearest branch first (``scripts/scan_reorder.tcl``). Each chain keeps its
ports, its length and its clock, and a chain that would end on a reset
synchroniser starts with it. Buffers that only served the old links are
removed.

Measured on the trial build and the partition rebuild:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top, ``clk`` links on one leaf
     - 1,656 of 10,124 (31,551 um of links)
     - 8,496 of 10,124 (27,624 um)
   * - top, ``ctrl_clk`` links on one leaf
     - 32 of 95
     - 86 of 95
   * - top hold buffers after the clock-tree repair, all (on shift paths)
     - 11,794 (8,394), release run
     - 7,309 (1,129), trial build
   * - partition, links on one leaf
     - 941 of 5,397 (18,492 um)
     - 4,737 of 5,397 (23,608 um)
   * - partition hold buffers inserted by the clock-tree repair
     - 3,890, release run (10 ps margin)
     - 1,600 (15 ps margin)

The release run's partition had 3,130 hold buffers on shift paths; its
rebuild with the reordered chains has 182, and 1,681 hold buffers in all
against 4,282, with 36,063 standard cells without fill and tap against
38,652 (``make hold-buffers-lookup_partition`` on each ``6_final.odb``).

Match stream port skew
----------------------

In the fourth build ``u_match_merge.read_held``, which takes
``m_axis_tready``, was placed beside the match FIFO SRAM, 230 um north of its
pin, where every leaf of the tree came late, and sign-off's port skew read
105.0 ps against 55.6 ps (``read_pointer[6]``, the other register over, ended
a scan chain on ``scan_out``). The placer put it there because its next
state also reads the FIFO's count. After global placement the flow now moves
every register of ``u_match_merge`` that takes an input of the match stream
or drives one of its outputs, and that lies above the south strip, to the
strip's middle under the mean of the stream's pins, together with the gates
between the stream's input and that register. In the trial build only
``read_held`` was above the strip::

    place: u_match_merge.read_held$_SDFF_PN0_ moved from (278.7, 237.7) into the strip
    place: place11479 moved with it
    place: _74198_ moved with it

Moved alone, without its gates, ``read_held`` cost 40.7 ps of setup after the
clock-tree repair, because the path from ``m_axis_tready`` ran north to the
gates and back. With the gates the trial build's worst setup there was
-7.7 ps, and +15.7 ps after global route. The flow's port register step then
hung ``read_held`` on a leaf near the mean (42.4 ps off before, 16.7 ps after).

Hold inside the partition and the partition's views
---------------------------------------------------

The release run's partition passed hold by +0.5 ps at FF on its own, and
flat timing of the top read hold a few ps worse inside it. The partition is
rebuilt with a hold margin of 15 ps (was 10) and passes by +6.5 ps at FF
(record in ``lookup_partition_signoff.rst``).

Its timing views were already written from the functional constraints
without ``set_driving_cell`` and the derates. A check of the release run's
views against ``sta`` on the same layout found every clock-to-output table
4 to 14 ps late, because the views carried the constraints' 5 fF output load
as well. The views are now written without ``set_load`` too. The new
``partition-ports-firefinch_dfa`` target sets the top's hold on the partition
views against flat timing through the same pins (``scripts/flat_timing.tcl``
now reports it). On the release run's layouts::

    ports: mode   corner pins      views     flat flat - views
    ports: func   fast   input       9.8      4.3         -5.5
    ports: func   fast   output     42.6      0.9        -41.7
    ports: func   slow   input      10.0      8.9         -1.1
    ports: func   slow   output     99.5     41.5        -58.0

Into the partitions the two agree within 6 ps, the check's tolerance (it
failed as it should with a tolerance of 1 ps). Out of the partitions they do
not. The worst path at FF, from ``u_partition_1``'s
``u_table_write.cfg_rdata[8]`` to ``u_config_bridge.rdata_in[1][8]``, reads
+0.9 ps flat. Alone, the partition puts 43 ps of wire delay between its output
buffer and the pin with the 5 fF load, where flat timing, with the top's wire
behind the pin, gives a few ps, and the view's output pin carries a
capacitance of 12 to 20 fF. The view therefore reads clock to output 20 to
40 ps late, which makes hold out of the partitions look better at the top
than it is. Global route now keeps 30 ps of hold on every path out of a
partition. The check judges the input side only; the output side is printed
and listed as open.

On the fifth build the input side failed at SS, 34.8 ps on the views against
47.5 ps flat. Both worst paths came from ``scan_in[16]`` and ``scan_in[11]``,
whose input delay counts from the register at ``clk``'s mean arrival
(``at_mean_arrival`` in the functional constraints). On the views that
register is a top register (``u_match_merge.g_skid[3].u_skid.g_entry[2].value[1]``,
698.7 ps), and flat timing, which also sees the partitions' registers, picks
one inside ``u_partition_1`` (711.4 ps). The 12.7 ps were those 12.65 ps of
reference, not the views. Both sides now take paths into the partitions from
the top's own registers only; the port paths stay in sign-off's and flat
timing's hold. On the same layouts::

    ports: mode   corner pins      views     flat flat - views
    ports: func   fast   input      27.1     31.2          4.1
    ports: func   fast   output     63.1     49.9        -13.2
    ports: func   slow   input      82.6     86.5          3.9
    ports: func   slow   output    182.0    153.8        -28.2
    ports: pass, hold into the partitions within 6.0 ps of flat timing

Routing
-------

The fourth build's router held two M6 markers from its sixth pass to its last
(end-of-line and spacing, ``net11039`` at 326.07, 107.22 um). The top blocks
M1 to M6 over each partition, and that blockage ended flush with the
partition's edge. A buffer's input pin stood 0.05 um west of partition 2, and
the router dropped from an M7 track 0.06 um west of the edge through an M6
landing that lay within end-of-line spacing of the blockage. On M4 to M6 the
blockage now reaches 0.2 um past the west and east edges, so no landing can
stand there (the pins on the south edge are untouched). The fifth build's
detailed route ended clean in its seventh pass::

    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off's routing check then had nothing under its pending row.

Slew
----

The fourth build's one pin over the 320 ps limit was ``place10897/Y``, a
BUFx3 that drove ``cfg_wdata[26]`` of partitions 2 and 3 over 220 um. Such a
net crosses a partition on M7, where no buffer can stand. The driver read
215 ps with placement estimates, under the flow's target of 208 ps after
margin, and 329 ps extracted. After the clock-tree repair the flow now sizes
every buffer that drives a partition pin 100 um or more away at over 150 ps
up to ``BUFx12f`` (186 in the fifth build). Sign-off found no pin over the
limit at any corner. Doing the same at global route stopped the flow with
EST-0104 (inconsistent parasitics state), because the swaps bypass the
resizer inside its incremental window, so it is done at the clock-tree stage.

Hold
----

Global route now pads input-port paths to 20 ps, ``clk`` to ``ctrl_clk``
paths to 70 ps and every path out of a partition to 30 ps. In the fifth build
no ``clk`` to ``ctrl_clk`` path was under 70 ps there, 2 input-port pins and
526 pins fed from partitions were padded (618 pads with the stage's own 71).
Sign-off and flat timing of the fifth build pass hold in every mode at every
corner (flat timing: +5.0 ps at FF, +7.7 ps at SS in the functional mode).

Hold buffers in all, and those on shift paths, on each final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth build (66fdbbd)
     - fifth build (3ee3385)
   * - hold buffers, on shift paths
     - 19,936, 12,808
     - 10,095, 1,158
   * - standard cells without fill and tap
     - 71,052
     - 60,869
   * - SLVT share (cell report)
     - 3.59%
     - 4.11%

Setup at SS
-----------

The fifth build misses setup at SS by 31.1 ps on four endpoints (TNS
-59.9 ps), where global route read +6.7 ps and the fourth build met it by
2.5 ps. The worst path runs from ``u_match_merge.g_skid[1].u_skid.count[0]``
to ``u_match_merge.stage_data[4]``::

    0.8639 ^ u_match_merge.g_skid[1].u_skid.count[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    1.7994 ^ u_match_merge.stage_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.7953 ^ u_match_merge.stage_data[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   (1,111 ps later)
              -0.0311   slack (VIOLATED)

The capture clock comes through the stage register's clock gate
(``u_stage_gate``) 684 ps after the port, the launching counter's leaf 864 ps
after it. At global route the register tree is estimated about 80 ps late
against the extracted layout (run record "Clock arrivals: global-route
estimates against the extracted top"), and a gated branch moves differently
from a leaf, so the 180 ps between them was not seen. The other endpoints are
``stage_data[7]`` (-8.2 ps) and two ``u_packet_buffer.g_fill[*].next[2]``
registers (-13.4 and -7.2 ps).

To find where the estimate went wrong, every ``clk`` register's arrival and
every endpoint within 120 ps of setup at SS were read from the fifth build's
``4_cts.odb`` (placement estimates), ``5_1_grt.odb`` (global-route
estimates) and ``6_final.odb`` with sign-off's SS parasitics, each in a
session of its own. The skew on the worst path hardly moved between the
stages. The capture leaves behind ``u_stage_gate`` came 86 ps before the
launching leaf (``clknet_leaf_141_clk_regs``) at global route and 80 ps
before it once extracted. The data paths moved instead:

.. list-table::
   :header-rows: 1

   * - figure (679 endpoints within 120 ps at both stages)
     - extracted minus global route
   * - median
     - +14.4 ps
   * - 10th percentile
     - -10.1 ps
   * - worst (``stage_data[4]``)
     - -48.4 ps

So the extracted layout is better than the estimate on most paths, and up
to 48 ps worse on a tail that runs over high-fanout nets (``place9426``
drives 32 loads on the worst path, and the fill pointers' paths run through
the packet buffer's issue logic). The repair at global route stopped at the
flow's 15 ps of margin, and the tail then missed. The sixth build repairs
setup to 50 ps (``SETUP_SLACK_MARGIN``), which covers the measured tail, at
the tree and at global route. Nothing else changed: it restarts from the
fifth build's placement (``build/topflow6``, flow of 808d397 with that one
setting).

.. list-table::
   :header-rows: 1

   * - figure at global route
     - fifth build (15 ps)
     - sixth build (50 ps)
   * - setup SS after the stage's repair
     - -21.0 ps
     - +34.5 ps
   * - setup SS at the end of the stage
     - +6.7 ps
     - +50.1 ps
   * - hold SS / FF
     - +31.7 / +15.0 ps
     - +30.6 / +15.0 ps
   * - standard cells
     - 66,255
     - 66,304
   * - hold buffers inserted after the tree
     - 7,555
     - 4,747
   * - global-route overflow
     - 0
     - 0

In the sixth build the repair after the tree worked on 46 endpoints under
the margin (102 gates resized, 13 buffers) and the one at global route on 93
(232 gates resized, 145 of them to another Vt, and 5 buffers). Fewer hold
buffers went in after the tree (4,747 against 7,555) for the same hold at
the end of that stage (+27.2 ps at SS, +13.5 ps at FF in both builds). Why
was not looked into. Global route added about as many as before (1,835
against 1,767).

Hand-off views
--------------

``make handoff-firefinch_dfa`` wrote the views of the fifth build and
``make check-views-firefinch_dfa`` checked them. The first check failed on
two faults of the flow, both fixed and checked again: the MANIFEST listed its
own temporary file, and the top's timing check read the output load from the
model SDC, which now has none. Every view then passed but one arc. The top's
timing view gives ``m_axis_tvalid`` a clock to output 5.4 to 11.2 ps away from
``sta`` on the same netlist and SPEF, against a tolerance of 5 ps. The
partition's views pass within 5 ps at every corner.

The worst path to ``m_axis_tvalid`` runs from the core reset synchroniser
(``u_core_reset.rst_sync_n``) through ``_71994_`` (NOR2x1) and the port buffer
``output493`` (BUFx2), which stands 30 um from its pin at (319.8, 0.0) um; the
other port buffers checked stand within 10 um of theirs. At SS, ``sta`` with
5.76 fF on the pin gives 1,203.3 ps, 17 ps more than with none, and the view's
table rises only 4 ps over the same range (1,188.2 ps unloaded, 1,192.1 ps at
5.76 fF), so the model leaves out most of what the load costs behind the long
port wire. A view written the same way from constraints that keep the 5 fF
load reads 1,207.2 ps at 5.76 fF, 3.9 ps over ``sta``. The likely fix is in
the layout, a port buffer beside each output pin, so that no long wire is
left between them.

The placer pulls each port buffer toward its logic. On the fifth build's
placement (``3_place.odb``), 145 of the 552 single-load port buffers stood
more than 10 um from their pins, 113 more than 20 um, the payload inputs
``s_axis_tdata[241]`` to ``[248]`` up to 140 um. The flow now moves every
port buffer more than 5 um from its pin to the core edge beside it after
global placement, and detailed placement legalises it
(``post_global_place.tcl``). A trial from the fifth build's floorplan
(``build/topx2``, eight threads, through detailed placement) moved 181
buffers::

    place: 181 port buffers moved beside their pins

.. list-table::
   :header-rows: 1

   * - figure at placement
     - fifth build
     - trial
   * - port buffers over 10 um / over 20 um from their pins
     - 145 / 113
     - 10 / 0
   * - median distance, worst
     - 2.5 um, 140.3 um (``s_axis_tdata[241]``)
     - 1.8 um, 13.9 um (``scan_out[8]``)
   * - ``output493`` to ``m_axis_tvalid``
     - 34.7 um
     - 1.6 um
   * - worst setup slack, ideal clocks
     - +61.7 ps
     - +49.5 ps (``u_core_reset.rst_sync_n`` to ``m_axis_tvalid``)

The long wire now hangs on ``_71994_`` (NOR2x1), the gate before the buffer,
inside the block, where both ``sta`` and the view see it. The trial went on
through the clock tree and global route on the flow of 8b6e9c0 (twelve
threads) and was stopped there:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - sixth build
     - trial
   * - setup SS after the stage's repair, at its end
     - +34.5, +50.1 ps
     - +35.5, +50.0 ps
   * - hold SS / FF at the end
     - +30.6 / +15.0 ps
     - +32.4 / +15.0 ps
   * - standard cells, overflow
     - 66,304, 0
     - 65,785, 0

It was not routed in detail, so the view check has not run on such a layout.
The sixth build, which passed sign-off, has the old placement.

Top sign-off of the fifth build
-------------------------------

The first full sign-off of the fifth build gave::

    SIGNOFF FAIL firefinch_dfa (not signed off): 25 passed; failed: gatesim, routing, clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt

``routing``, ``clocks`` and ``electrical`` failed only because their pending
rows had nothing left under them (``nothing fails under the pending row ...:
remove the row``), so the rows were removed. ``gatesim`` failed on the new
reset sweep run, whose guard against a lost random start also refused the
all-ones start of sign-off's gate simulation; the guard now refuses only all
zeros, and bench and gate simulation then passed (15 and 22 items,
``--only bench,gatesim``). ``record`` failed because the figures moved.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - fourth build (66fdbbd)
     - fifth build (3ee3385)
   * - setup slack SS / TT / FF
     - +2.5 ps / n/a / n/a
     - -31.1 / +186.6 / +254.1 ps
   * - hold slack SS / TT / FF
     - -10.3 / -6.3 / -2.9 ps
     - +7.7 / +15.4 / +4.6 ps
   * - port skew (limit 55.6 ps)
     - 105.0 ps
     - 49.5 ps
   * - pins over the slew limit
     - 1 (329.2 ps)
     - 0
   * - router markers, DRC violations
     - 2, 0
     - 0, 0
   * - placed cells, cell area
     - n/a, 9,318 um2
     - 60,882, 8,599.6 um2
   * - static IR drop, power
     - 1.63%, 207.8 mW
     - 1.63%, 207.1 mW
   * - clock skew, clock slew
     - n/a
     - 197.1 ps, 47.6 ps

Sign-off again on the same build, with the rows removed and the bench fixed,
run with ``--record``::

    SIGNOFF OPEN firefinch_dfa (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record

In the same build the project's checks gave: four-state check, scan shift
through all 30 chains (306 s), scan clock check on ``6_final.odb`` and the
cell report pass; flat timing fails on setup at SS only; the partition port
comparison fails at SS (12.7 ps against 6 ps); the view checks pass but for
``m_axis_tvalid``'s clock to output. None of these builds came from one
``make signoff`` of a clean checkout; each stage ran once, in order, in one
work area, on the commits named.

Top sign-off of the sixth build
-------------------------------

The sixth build (``build/topflow``, placement of the fifth build, the rest on
the flow of 808d397 with the setup margin of 50 ps, committed as ccd41f2)
routed in detail in 95 minutes on twelve threads and ended with no marker.
Its final report read::

    final slow  setup wns     15.6 tns        0.0 ps
    final slow  hold  wns     19.2 tns        0.0 ps
    final fast  setup wns    234.7 tns        0.0 ps
    final fast  hold  wns     10.0 tns        0.0 ps

The first sign-off, run with ``--record``, failed on ``slack`` alone, and
only because the pending row for setup at SS had nothing left under it
(``nothing fails under the pending row firefinch_dfa:slack: remove the
row``). The rows for setup, flat timing and the partition port comparison
were removed, and sign-off ran again without ``--record``::

    SIGNOFF PASS firefinch_dfa: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - fifth build (3ee3385)
     - sixth build (ccd41f2)
   * - setup slack SS / TT / FF
     - -31.1 / +186.6 / +254.1 ps
     - +15.6 / +176.8 / +231.8 ps
   * - hold slack SS / TT / FF
     - +7.7 / +15.4 / +4.6 ps
     - +19.2 / +18.3 / +10.0 ps
   * - port skew (limit 55.6 ps)
     - 49.5 ps
     - 45.9 ps
   * - clock skew, clock slew
     - 197.1 ps, 47.6 ps
     - 174.7 ps, 47.6 ps
   * - router markers, DRC violations
     - 0, 0
     - 0, 0
   * - placed cells, cell area
     - 60,882, 8,599.6 um2
     - 60,931, 8,604.8 um2
   * - static IR drop, power
     - 1.63%, 207.1 mW
     - 1.63%, 207.2 mW

The project's checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing-firefinch_dfa``)
     - pass: functional mode setup +15.6 ps at SS and +234.3 ps at FF, hold
       +19.2 ps at SS and +10.0 ps at FF; shift mode passes at both corners
   * - partition port comparison
     - pass: into the partitions 0.2 ps apart at SS and 2.9 ps at FF; out of
       them the views read 24.4 ps (SS) and 12.9 ps (FF) better than flat
       timing, printed and not judged
   * - cell report
     - pass: 60,931 standard cells, SLVT 4.25%
   * - hold buffers
     - 10,119, 1,158 of them on scan shift paths
   * - scan shift through all 30 chains
     - pass (196 s)
   * - scan clock check, four-state check
     - pass
   * - hand-off views (``make handoff``)
     - files, LEF, GDS, Liberty, SPEF and SDC pass, and the partition's
       timing views; the top's timing view fails on ``m_axis_tvalid`` only,
       7.5 to 16.9 ps early (SS 16.9 ps, TT 11.3 ps, FF 8.2 ps), with
       ``output493`` 29 um from its pin as in the fifth build

Neither build came from one ``make signoff`` of a clean checkout. The sixth
build's placement is the fifth build's, whose floorplan step repaired setup
with the old margin of 15 ps. ORFS's floorplan step reads
``SETUP_SLACK_MARGIN`` too, so the flow of ccd41f2 run from synthesis repairs
the floorplan to 50 ps and will not give the same placement. That rebuild
has not run.
