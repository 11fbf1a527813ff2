firefinch_dfa clock tree and routing
====================================

The top was placed again from synthesis with the committed RTL and constraints
(``make place-firefinch_dfa``). Synthesis gave 44,368 own cells, 10,133 scan
flops on ``clk`` in nine chains and 96 on ``ctrl_clk`` in one. Every stop
check of the floorplan and of placement passed, and the placed worst setup
slack at SS with ideal clocks was +102.2 ps (+100.4 ps before). The
floorplan wrote 30 scan ports each way into ``pin_order.txt``.

From the clock tree on, every stage repairs and reports at SS and FF
(``CORNERS = slow fast``), with the SRAMs' typical view in both and the
partition's model of each corner. The partition's views are the ones that its
flow published from its clock tree database (``runs/lookup_partition_views.txt``),
copied by ``make abstract-firefinch_dfa``. Their LEF is the same as that of
the placed abstract, so the placement stands.

Clock tree
----------

The clock tree is built by ``make cts-firefinch_dfa`` with LVT buffers, clock
wires estimated on M5, and the clock pins of the seven SRAMs and the four
partitions taken off ``clk`` before the tree is built. The first tries showed
three faults of the stock tree at this top:

- With the partitions on the net, the tree builder balanced its macro tree
  against their insertion delay with 1,700 delay buffers in chains, and the
  worst slack was -5.4 ns.
- It puts the 602 clock gates on a tree of their own and clusters them four at
  a time over up to 461 um. They are now clustered as the registers are (30 a
  cluster, 50 um across).
- The tree of ``ctrl_clk`` (98 registers) arrived 430 ps before that of
  ``clk``, and paths between the two domains missed hold by 393 ps.

``flow/firefinch_dfa/post_cts.tcl`` therefore finishes the tree itself:

#. Each SRAM is clocked by its own buffer, fed two levels above the nearest
   leaf of the register tree.
#. Each partition is fed from the ``clk`` port over BUFx12 repeaters every
   50 um along the strip, the earliest that the far partitions can be
   reached. The register tree is then delayed at its root until it arrives no
   earlier than the latest partition's registers (the pin's arrival plus the
   middle of the model's clock tree path), and the nearer partitions are
   padded with buffers until their registers see the clock when the top's
   do. The pads are chosen to minimise the worst error over both corners.
#. ``ctrl_clk`` is padded at its root to the mean arrival of ``clk``.
#. The SDC is read again, so that the port budgets count from the balanced
   tree, and setup and hold are repaired at both corners.

The tree's reports after repair (``4_cts_slack.rpt``)::

    cts u_partition_0: clk pin 495.6/283.0 + insertion 285.1/176.4 = 780.7/459.4 ps, 325 top registers on its ports 788.0/490.9 ps
    cts u_partition_3: clk pin 484.7/296.8 + insertion 285.1/176.4 = 769.8/473.2 ps, 325 top registers on its ports 765.2/472.5 ps
    cts repaired clk registers: mean 772.2/474.7 ps
    cts repaired ctrl_clk registers: mean 787.2/456.5 ps

Figures are SS/FF. Balancing the far partitions costs latency: the register
tree was delayed by eight pads (193 ps at SS), because the partition at the
east end is reached over eleven repeaters in 483 ps. The SRAMs' clock pins
arrive 35 to 80 ps after the registers' mean at SS.

Hold repair needs many buffers at this top. The stock limit of 20% of the
instances stopped it at 10,848 buffers (RSZ-0060) with 2.7 ns of hold left,
nearly all on scan shift paths, whose flops are stitched by place across
branches of the tree. With a limit of 40% it inserted 14,872 and left a few
port paths whose first flop is clocked late (``scan_in[8]`` to
``u_packet_buffer.request_in[0][0]``, -34 ps at FF).

Global route
------------

Global routing (``make grt-firefinch_dfa``) has no overflow on any layer.
The partitions are crossed on M7 only, which carries 2.4% of its tracks.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 18.2%
   * - M3
     - 19.5%
   * - M4
     - 21.4%
   * - M5
     - 10.5%
   * - M6
     - 16.8%
   * - M7
     - 2.4%

Repair at global route inserted 1,887 more hold buffers. Slack after global
route, against the clock tree stage:

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
   * - placement (ideal clocks, SS only)
     - +102.2 ps
     -
     -
     -
   * - clock tree, before repair
     - -144.2 ps
     - -167.4 ps
     - +293.5 ps
     - -119.3 ps
   * - clock tree, repaired
     - +8.9 ps
     - +13.3 ps
     - +293.5 ps
     - -34.0 ps (TNS -316 ps)
   * - global route, repaired
     - +0.6 ps
     - +22.4 ps
     - +275.2 ps
     - +7.3 ps

At global route the top has 65,427 cells of its own (8,846 um2, taps aside),
16,759 of them hold buffers, on a die of 541.08 x 270.54 um.

Trial checks on the global-route database
-----------------------------------------

Before detailed routing, a copy of the signoff configuration pointed at the
global-route database ran a few checks. Yosys could not read the netlist::

    ERROR: Cannot add cell `\clk_delay' because a signal with the same name was already created

The clock hooks had named each new net as its buffer. The hooks now name nets
apart, and ``pre_final_report.tcl`` renames the 93 nets of this run before
``6_final.odb`` is written (the SPEF's inner nodes ``NET:N`` also read as pins
of a same-named instance). On a renamed copy, ``structure``, ``crossings``,
``placement``, ``macros``, ``size`` and ``lock`` passed. ``grid`` failed on
33,746 supply pins of cells added after ``global_connect``, which the final
report connects before it writes ``6_final.odb``.

Flat timing
-----------

``make flat-timing-firefinch_dfa`` runs ``scripts/flat_timing.tcl`` in sta,
once for each mode at SS and FF. It links the top's ``6_final.v`` with the
partition's, reads the top's SPEF and the partition's once for each instance
with ``read_spef -path``, reads the mode's SDC with the tree built, and fails
on negative setup or hold slack, on a loaded net without parasitics and on any
file that it cannot read. Neither final netlist existed while this record was
written, so it was tried on both levels' clock tree databases, written out
with estimated parasitics:

.. list-table::
   :header-rows: 1

   * - input
     - SS setup WNS
     - SS hold WNS
     - result
   * - func constraints
     - +8.9 ps
     - +8.1 ps
     - pass
   * - func constraints with a 700 ps ``clk``
     - -1100.1 ps
     - +8.1 ps
     - FAIL, exit 1

Detailed route on the routed partition's views
----------------------------------------------

The global-route database above was routed in detail again
(``make route-firefinch_dfa``, six threads). Its first pass left the same
23,480 markers as before and the second 3,879, in 60 and 73 minutes. In its
third pass the kernel stopped it::

    Out of memory: Killed process 26245 (openroad.bin) total-vm:18599572kB, anon-rss:18218168kB
    Command terminated by signal 9

At that moment the partition's detailed route (17.6 GB at its peak) and a
trial of the ECO stage on a copy of the routed partition (16 GB) ran beside
it on the machine's 47 GB. The route was started again on eight threads
(``TOP_CORES = 8``), alone with the partition's lighter steps. It repeats the
first run's markers pass for pass (23,480, then 12,477 at half of the
second pass), so the thread count does not change the result. No two
detailed routes or ECO routes share the machine any more.

The partition's routed views (``make abstract-lookup_partition``, then
``make abstract-firefinch_dfa``) have the same LEF as the views that the top
was placed and routed with, and their clock tree paths differ by under 1 ps
(``min_clock_tree_path`` 238.0 against 237.6 ps at SS, 152.1 against 150.9 ps
at FF), so the routing goes on against them.

Routed top
----------

The route on eight threads ended clean after 146 minutes (``5_2_route.log``)::

    [INFO DRT-0199]   Number of violations = 23480.   (pass 0)
    [INFO DRT-0199]   Number of violations = 3879.    (pass 1)
    [INFO DRT-0199]   Number of violations = 2617.    (pass 2)
    [INFO DRT-0199]   Number of violations = 126.     (pass 3)
    [INFO DRT-0199]   Number of violations = 0.

Fill, the final report and the GDS with the four routed partitions took
four minutes (``make final-firefinch_dfa``, 633,783 um of wire). The final
report, with the partition's routed views::

    final slow  setup wns    -34.5 tns     -354.1 ps
    final slow  hold  wns     -4.3 tns       -4.3 ps
    final fast  setup wns    266.5 tns        0.0 ps
    final fast  hold  wns     -4.0 tns      -24.2 ps

A partial sign-off run (``--only slack,corners,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,structure``,
``build/signoff/top_timing``) passed placement, structure, grid, macros,
corners, sdc, constrained and exceptions, and failed three checks::

    fail setup/func/SS: -0.034543 ns (at least 0), u_packet_buffer.issued_row[0][8]$_DFF_P_/QN to u_packet_buffer.g_fill[1].next[2]$_DFFE_PP_/D; 22 of 22764 endpoints miss
    fail hold/func/FF: -0.004024 ns (at least 0), u_packet_buffer.g_link[350].value[3]$_DFF_P_/QN to u_ingress.ready$_SDFF_PN0_/SI; 17 of 22762 endpoints miss
    fail port_skew/func/SS/clk: 0.081686 ns (at most 0.05555), u_ingress.ready$_SDFF_PN0_/CLK at 0.825, mean 0.7433; 16 of 393 port registers over
    fail slew/func/SS: 128 pins over; worst place10163/Y 0.4572 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

The worst setup path lies inside the packet buffer, and its launching
register is clocked 857 ps after the edge and its capturing one 670 ps
after it. That 187 ps of skew inside the register tree comes from the pads
that delay the tree to the far partitions, which reach some branches and
not others. The clock tree, not the logic, is the next work at the top.

Flat timing (``make flat-timing-firefinch_dfa``, both routed netlists with
their SPEF) agrees: setup -34.5 ps at SS in func, hold -4.0 ps at FF in func
and -3.6 ps in shift, and shift at SS passes. The script exits with a
failure, as it should. The top's cell report passes (3.6% SLVT of 65,427
instances). ``make scan-shift-firefinch_dfa`` shifted both patterns through
all 30 chains of the routed top with its four routed partitions (31,837
flops, 278 s). Its routed picture was replaced in runs/ by later builds'.

Open
----

- The rest of the sign-off run on the routed top (gate simulation,
  equivalence, crossings, routing, power, IR drop, DRC, LVS), the scan clock
  check on its final netlist and the hand-off views had not been run when
  this record was written.
- No ECO has run on the top.
- The register tree carries 193 ps of pads at SS to meet the far
  partitions, and its spread is what fails setup, hold and port skew above.
- The SRAMs are clocked 35 to 80 ps after the registers' mean at SS (clock
  tree stage).

Second build: new grid, balanced clock tree
-------------------------------------------

The full sign-off run on the routed top (runs/firefinch_dfa_signoff.rst)
left IR drop, slack, clocks and electrical open. The top was built again
from its floorplan (flow of commits 5ee6ae8 to fcd1100): the M8/M9 grid and
the cut rows of 06cdbc6, buffers on the scan inputs, the fanout limit and
repair margins of af21f88, a hold margin of 15 ps, and the clock tree steps
below. The partition's new routed views have the same LEF, so the
floorplan and pins stand. Placement: +100.1 ps at SS with ideal clocks.

A probe of the first routed top's register arrivals (a scratch script in
build/, at SS, the midpoint of early and late as sign-off measures them)
showed what failed:

.. list-table::
   :header-rows: 1

   * - stage of the first top
     - ungated registers (1,933)
     - gated registers (8,202)
     - 5th to 95th percentile, all
   * - clock tree, estimated
     - 885 to 1,039 ps, mean 920
     - 785 to 931 ps, mean 875
     - 833 to 938 ps
   * - global route, estimated
     - 808 to 907 ps, mean 840
     - 735 to 862 ps, mean 804
     - 751 to 857 ps
   * - final, extracted
     - 731 to 830 ps, mean 773
     - 667 to 801 ps, mean 736
     - 686 to 786 ps

The two trees' means lay 36 to 45 ps apart, and within each the registers
spread over 100 ps or more; the stock tree does not balance its leaves more
closely at this size. ``post_cts.tcl`` now:

#. pads the clock gates' branch at its root to the ungated branch's mean
   (one pad of 24.7 ps);
#. pads each leaf net, or clock gate driving registers, whose registers'
   mean lies below the 75th percentile of all clk registers (572.0 ps at
   that point), with whole BUFx4 pads; trunk nets get none, since a first
   try padded one above leaves that had pads of their own and missed hold by
   184 ps. 793 leaves took 1,100 pads, and the 5th to 95th percentile went
   from 100 ps to 42 ps (560.8 to 602.6 ps, before the root pads);
#. feeds the partitions and delays the register tree to them as before (six
   root pads, partitions 1 and 0 on 12 and 15 pads);
#. moves each SRAM's clock buffer up the register tree until its pin is
   within 20 ps of the registers' mean: after the leaf pads the SRAMs came
   95 to 150 ps late, and their inputs missed hold by 118 ps after repair;
#. moves registers more than 60 um from their clock driver (20 um on a
   trunk net) to a nearer leaf, and port registers more than 25 ps off
   their mean to a leaf nearer it (29 moved; ``u_match_merge.read_held`` was
   140.7 ps off and the best leaf within 150 um still 99.9 ps off, so it
   stays an outlier);
#. repairs slew, fanout, setup and hold.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
   * - clock tree, before repair
     - -87.0 ps
     - -150.2 ps
     - +352.3 ps
     - -122.3 ps
   * - clock tree, repaired (15,768 hold buffers)
     - +0.4 ps
     - -58.1 ps
     - +309.0 ps
     - -74.9 ps
   * - global route, repaired (1,308 hold buffers more)
     - +0.1 ps
     - +27.5 ps
     - +297.3 ps
     - +8.4 ps

At the tree stage, hold repair stopped with RSZ-0064 on a few scan inputs;
repair at global route, with global-route parasitics, mended them, and the
new padding step in ``post_global_route.tcl`` (buffers before each pin left
under 10 ps of hold) added one buffer. Global route had no overflow (M7
1.7% used). The partitions' registers and the top's registers on their
ports, at SS/FF after global route::

    grt u_partition_0: clk pin 502.0/286.3 + insertion 278.1/187.2 = 780.1/473.5 ps, 325 top registers on its ports 817.1/511.4 ps
    grt u_partition_1: clk pin 507.2/294.6 + insertion 278.1/187.2 = 785.3/481.8 ps, 325 top registers on its ports 803.4/499.4 ps
    grt u_partition_2: clk pin 530.7/325.6 + insertion 278.1/187.2 = 808.9/512.8 ps, 325 top registers on its ports 819.0/508.2 ps
    grt u_partition_3: clk pin 542.6/338.5 + insertion 278.1/187.2 = 820.8/525.7 ps, 325 top registers on its ports 822.4/511.1 ps

Detailed routing started from this global route on twelve threads
(``TOP_CORES = 12``).

The detailed route on twelve threads ended clean after 94 minutes
(22.7 GB at its peak, ``5_2_route.log``)::

    [INFO DRT-0199]   Number of violations = 23114.   (pass 0)
    [INFO DRT-0199]   Number of violations = 3806.    (pass 1)
    [INFO DRT-0199]   Number of violations = 2766.    (pass 2)
    [INFO DRT-0199]   Number of violations = 134.     (pass 3)
    [INFO DRT-0199]   Number of violations = 0.

Fill, the final report and the GDS with the four routed partitions (the
partition's views of its 06cdbc6 layout) followed. The final report::

    final slow  setup wns     -2.5 tns       -2.5 ps
    final slow  hold  wns    -10.7 tns      -23.2 ps
    final fast  setup wns    290.8 tns        0.0 ps
    final fast  hold  wns     -1.7 tns       -1.7 ps
    final u_partition_0: clk pin 472.3/271.6 + insertion 278.1/187.2 = 750.4/458.8 ps, 325 top registers on its ports 738.7/462.1 ps
    final u_partition_1: clk pin 489.9/289.4 + insertion 278.1/187.2 = 768.1/476.6 ps, 325 top registers on its ports 726.4/450.8 ps
    final u_partition_2: clk pin 525.1/329.3 + insertion 278.1/187.2 = 803.2/516.5 ps, 325 top registers on its ports 737.5/456.3 ps
    final u_partition_3: clk pin 548.7/351.5 + insertion 278.1/187.2 = 826.9/538.7 ps, 325 top registers on its ports 742.2/460.5 ps

Setup at SS went from -34.5 ps on the first routed top to -2.5 ps. Once
extracted, the east partitions' registers see the clock 60 to 85 ps after the
top's registers on their ports, against under 20 ps in the estimates: the
repeater chain along the strip lengthens more than the register tree.

Flat timing of both routed levels (``make flat-timing-firefinch_dfa``):
func at SS setup -14.3 ps, hold -4.2 ps (fails, as the script should on a
miss); func at FF and shift at SS and FF pass. Scan shift passed through all
30 chains of the routed top with its routed partitions (253 s), the scan
clock check passed (10 chains, each on one clock), the cell report passed
(3.38% SLVT), and ``make handoff-firefinch_dfa`` wrote the hand-off views.
Its routed picture was replaced in runs/ by later builds'.

Release run: third build, stopped in detailed route
---------------------------------------------------

``make signoff`` from a clean checkout of commit 5fde9a1 rebuilt the
partition (the same layout as before, runs/lookup_partition_signoff.rst) and
then the top with that commit's flow: a slew margin of 35%, a setup margin
of 15 ps, port registers moved within 60 um only, and a second repair of
slew, setup and hold at global route, after the stage's own hold repair,
with 60 ps of hold padding for top ports into a partition. Twelve threads.
The tree and global route gave::

    cts slow  setup wns     18.9 tns        0.0 ps
    cts slow  hold  wns    -29.2 tns     -233.6 ps
    cfix: 4 port registers moved; the worst was 88.2 ps off its mean (u_match_merge.read_held$_SDFF_PN0_)
    grt slow  setup wns     15.4 tns        0.0 ps
    grt slow  hold  wns     27.1 tns        0.0 ps
    grt fast  setup wns    261.0 tns        0.0 ps
    grt fast  hold  wns     15.0 tns        0.0 ps

against +0.1 ps setup and +8.4 ps hold at FF in the second build, with no
global-route overflow (15.26% of the resources used). No port path into a
partition read under 60 ps of hold here, so no pad was added.

Detailed route then went from 24,781 markers to 19 in six passes and stayed
at 19 for the next six (its last two stubborn-tile passes 11 and 16 minutes
each). The run was stopped after 2 hours 17 minutes of detailed route, and
the top's checks did not run. The markers were M1 shorts and spacing
around hold buffers in the south strip (x = 179 to 363 um, y = 6 to 40 um)::

    violation type: Short
        srcs: net:net31542 inst:hold32939
    Viol/Layer          M1     M2
    Metal Spacing        7      2
    Short                6      0

``check_placement -verbose`` on that run's ``5_1_grt.odb`` showed the cause:
the second repair at global route inserts its buffers (``hold32933`` to
``hold32957``, ``rebuffer32938``) without legalising them, and 17 of them
overlap other cells. The hook now runs ``detailed_placement`` and
``check_placement -verbose`` after that repair; on the same database that
legalised every cell with at most 3.6 um of displacement and a clean
check. The top has not been built with it, so its figures stay those of the
second build above.

Second release run: fourth build
--------------------------------

``make signoff`` from a clean checkout of commit 66fdbbd rebuilt the
partition (now SIGNOFF PASS, runs/lookup_partition_signoff.rst) and then the
top with that commit's flow: the third build's settings, the global-route
hook's buffers legalised (2efe118), and the port register step counting the
chain ends on ``scan_out``. Twelve threads. The tree and global route gave::

    cfix: 5 port registers moved; the worst was 155.4 ps off its mean (u_match_merge.read_held$_SDFF_PN0_)
    cfix: port register u_match_merge.read_pointer\[6\]$_SDFFE_PN0P_ is 152.0 ps off the mean, no leaf within 60 um comes nearer
    cts slow  setup wns     -2.0 tns       -2.0 ps
    cts slow  hold  wns   -115.9 tns  -13987.8 ps
    grt slow  setup wns     15.8 tns        0.0 ps
    grt slow  hold  wns     18.5 tns        0.0 ps
    grt fast  setup wns    306.4 tns        0.0 ps
    grt fast  hold  wns     13.7 tns        0.0 ps

with no global-route overflow (15.05% of the resources used). The tree
stage's hold misses were left to the global-route stage, whose second
repair added 442 hold buffers and legalised them. Two port registers of
the match merge unit, ``read_held`` and ``read_pointer[6]``, stood 150 ps off
the port registers' mean at the tree's estimate with no leaf within 60 um
nearer; the second build's extraction put them 100 ps off, so the top's
``clocks`` check is expected to miss on them.

Detailed route took 1 h 41 min on twelve threads (24,542 markers after the
first pass, 4,188, 3,172, 157, 7, then 2 from the sixth pass to the 64th):
two M6 markers between ``net11039`` and a partition's obstruction at
(326.07, 107.22) um, which sign-off's routing check also reports. Final,
GDS and hand-off followed; runs/firefinch_dfa_signoff.rst has the sign-off.
