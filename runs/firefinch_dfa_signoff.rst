firefinch_dfa sign-off runs
===========================

First routed top: every check
-----------------------------

``signoff run signoff/firefinch_dfa.toml -j 6`` ran every check on the first
routed top (placed and routed globally at commit 373eaad, routed in detail
and streamed at commit f46fe16, with the partition's routed views of commit
a58e471), from the configuration of commit e1616aa. It took 55 minutes, most
of it in DRC. Its summary line::

    SIGNOFF FAIL firefinch_dfa (not signed off): 16 passed; failed: gatesim, equiv, rtl, crossings,
    routing, power, drc, lvs, parasitics; open: ir, slack, clocks, electrical, levels, record;
    not applicable: frozen, antenna, rebuilt

Each of the nine checks listed as failed failed on one item only: a pending
row written before the check had run, under which nothing failed, for
example::

    FAIL  drc          3 of 4 items passed, 3283 s
            fail pending/*: nothing fails under the pending row firefinch_dfa:drc: remove the row
    FAIL  lvs          7 of 8 items passed, 615 s
            fail pending/*: nothing fails under the pending row firefinch_dfa:lvs: remove the row

So gate simulation, equivalence, the RTL checks, crossings, routing, power
(207.3 mW), DRC, LVS and parasitics pass on the routed top, as do placement,
structure, grid, macros, corners, sdc, constrained, exceptions, bench,
coverage, mutants, goals and faults. Those pending rows were removed. The
checks still open on that layout:

- ``slack``, ``clocks``, ``electrical``: as in runs/firefinch_dfa_route.rst
  (setup -34.5 ps at SS, hold -4.1 ps, port skew 81.7 ps, 128 slew pins,
  ``scan_out[7]`` without a buffer);
- ``levels``: the partition's own run fails;
- ``record``: no recorded run of the top;
- ``ir``, fed at the plan's bumps with each partition at its own power
  (42.9 mW)::

      fail drop/VDD: 70.202 % (at most 2), 491 mV at clock_u_partition_0_pad_2 (12.771, 40.77)
      fail drop/VSS: 3.6097 % (at most 2), 25.3 mV at u_partition_2 (376.848, 154.839)

IR drop on the first routed top
-------------------------------

The voltage file of the run (``ir/VDD.voltage.csv``) shows two causes.

#. All 1,124 pins below 0.665 V lie on the one rail at y = 40.77 um, the top
   row under the partitions. The M5 straps stop at 40.253 um (VDD) and
   40.523 um (VSS), short of the partitions' pin band, so that rail is fed
   only from the channels beside each partition, about 100 um along an
   18 nm rail. The partition clock buffers and pads there saw up to 491 mV
   of drop.
#. Every other pin drops at least 20 mV, and the partitions' supply pins
   41.5 mV (VDD, 5.9%) and 25.3 mV (VSS, 3.6%). Each bump fed one 1.6 um M9
   strap (0.4 ohm a square: 0.25 ohm/um) and the M8 pairs stood 25 um apart,
   so the current of each 50 x 50 um bump cell ran tens of um along those
   straps.

The fixes (commit 06cdbc6):

- M8 and M9 straps at the deck's widest, 2 um (M8.W.5 and M9.W.5 allow no
  more), a VDD/VSS pair every 10 um, with a VDD strap of each layer through
  every VDD bump and a VSS strap through every VSS bump
  (``scripts/floorplan_top.py``);
- the row under each partition whose rail no M5 strap reaches is cut, with
  its taps and end cells, after the grid is built
  (``flow/firefinch_dfa/post_pdn.tcl``); on the new floorplan that is the
  band from 40.523 to 40.816 um.

To judge the grid before routing, OpenROAD's ``analyze_power_grid`` was run
on the placed databases with the same layer resistances and bump sources as
sign-off, loading only the partitions (42.9 mW each) and the SRAMs at
sign-off's powers (a scratch run in build/, not a project check):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst drop
     - VSS worst drop
   * - first routed top's (placed database of 373eaad)
     - 5.80%
     - 3.55%
   * - new (placed database of 06cdbc6)
     - 1.64%
     - 1.62%

On the old grid this matches sign-off's figures at the partitions (5.9% and
3.6%), so the new grid should leave about 0.3% under the 2% limit once the
standard cells (about 7% of the current) are loaded. Only sign-off's run on
the routed layout decides it.

Second build: every check
-------------------------

``signoff run signoff/firefinch_dfa.toml -j 11 --record`` on the second
routed top (flow of commit fcd1100, with the partition's layout of the flow
at 06cdbc6 and its views), recorded in runs/signoff.csv. It took 30 minutes
for DRC and 26 in all before it::

    SIGNOFF FAIL firefinch_dfa (not signed off): 23 passed; failed: placement, ir, lvs, record;
    open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt

``ir`` and ``record`` failed only on their pending rows, under which nothing
failed any more; both rows were removed. The IR drop, fed at the plan's
bumps with each partition at its own power, is 1.63% (11.4 mV) on VDD and on
VSS against the 2% limit, from 70.2% and 3.6% on the first routed top. DRC
passes with the 2 um M8 and M9 straps, as do routing, power (207.4 mW),
equivalence, gate simulation, crossings, parasitics, macros and grid.

The misses, each in signoff/pending:

- ``slack``: setup -2.5 ps at SS on one endpoint
  (``u_match_merge.g_skid[3].u_skid.count[0]`` to ``stage_data[51]``), hold
  -5.6 ps at SS on three (``scan_in[12]`` to ``u_partition_0/scan_in[2]``);
  against -34.5 ps setup on 22 endpoints and -4.1 ps hold before;
- ``clocks``: port skew 126.3 ps at SS (17 of 392 port registers over,
  worst ``u_ingress.write_data[246]``), and five clock pins over 60 ps of slew
  at TT (worst ``u_ingress.write_data[22]``, 112.7 ps). The port register
  step moved registers to leaves up to 150 um away when none within 60 um
  came nearer the mean, and those wires are long; the step helps no
  register whose whole neighbourhood is late;
- ``electrical``: 34 pins over the 320 ps slew limit at SS (worst 400 ps),
  from 128; ``scan_out[7]`` now has its buffer;
- ``placement`` and ``lvs``: the row cut under the partitions left two row
  pieces of about 7 um in the channels between partitions 0 and 1 and
  between 2 and 3, with no tap; 16 cells were placed there
  (``fail taps``), and their n-wells reach no tap (``fail wells``). The
  flow now keeps only row pieces of 50 um or more (commit after this
  record); the top has not been built with it;
- ``levels``: the partition's run fails its port skew by 3 ps.

A floorplan run of the top with that change, in a scratch folder, cut the
same four bands and kept one row piece, in the spine (``pdn: 19 taps and end
cells removed, 4 bands, 1 row pieces kept``), against three before.

Fourth build: second release run
--------------------------------

``make signoff`` from a clean checkout of commit 66fdbbd, with the pending
list of commit 1bb899a (rows of the partition's port skew, the top's
``levels``, ``placement`` and LVS wells removed before the top's sign-off
started; see below), built the top from synthesis to GDS on twelve threads
(detailed route 1 h 41 min, 24,542 markers after the first pass, 2 from the
sixth pass to the 64th) and ran ``signoff run signoff/firefinch_dfa.toml -j 12``
(29 minutes)::

    SIGNOFF FAIL firefinch_dfa (not signed off): 27 passed; failed: routing; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt

``levels`` passes on the partition's SIGNOFF PASS; ``placement`` and LVS
pass, with no row piece under 13 um left in the channels; DRC, IR drop
(1.63%, 11.4 mV), power (207.8 mW), equivalence, gate simulation, crossings,
mutants, coverage, macros, grid, corners and ``record`` pass. Setup passes at
every corner (+2.5 ps at SS, on ``u_match_merge``). The misses:

- ``routing`` (not on the list when the run started, so the verdict is FAIL):
  two M6 markers, end-of-line and spacing, between ``net11039`` and a
  partition's obstruction at (326.07, 107.22) um. The detailed router held
  them from its sixth pass to its last; the flow has no working ECO route
  (runs/lookup_partition_eco.rst), so they stand;
- ``slack``: hold -10.3 ps at SS on three endpoints, worst ``scan_in[9]``
  to ``u_control_regs.s_axil_rdata[7]/SI``, -6.3 ps at TT, -2.9 ps at FF
  (``s_axis_tdata[254]`` to ``u_ingress.write_data[254]/D``), in both modes.
  ``scan_in[9]`` feeds the ``ctrl_clk`` chain: sign-off's report measures
  the port's input delay from a ``clk`` register's clock pin (0.695 ns at
  SS) and the ``ctrl_clk`` register captures at 0.820 ns, 125 ps later,
  which five buffers on the path do not cover; the flow's port hold padding
  (60 ps) covers only a partition's pins, not top registers;
- ``clocks``: port skew 105.0 ps at SS (2 of 392 port registers over),
  ``u_match_merge.read_held`` and ``read_pointer[6]``. Both are placed at
  y = 251 um beside the match FIFO SRAM whose ``ce_in`` they drive, 230 um
  north of their port ``m_axis_tready`` on the south edge. At the tree's
  estimate they stood 150 ps off the port registers' mean, and the tree
  stage found no leaf within 60 um that came nearer (``no leaf within 60 um
  comes nearer``); in the second build's extracted layout their leaf,
  ``clkbuf_leaf_6_clk_regs``, came after nine ``BUFx12`` stages of the
  register tree. A placement that keeps them near their port, or a tap
  higher in the tree, is the next thing to try. Clock slew
  passes (54.2 ps at TT, limit 60). The third build's 17 late registers on
  ``u_ingress.write_data`` are within the limit;
- ``electrical``: one pin over the 320 ps slew limit at SS
  (``place10897/Y``, 329.2 ps), against 34 in the second build.

The project's own checks in the same run: the four-state check passed (416
cycles, no unknown control output), scan shift passed through all 30
chains (31,837 flops, 259 s), the scan clock check passed (10 chains, each
on one clock). The cell report **failed**::

    SLVT         2550    3.59%
    FAIL: SDFHx1_ASAP7_75t_SL (1 instances) is outside the approved list

The cell is ``u_packet_buffer.u_allocated.read_pointer[0]``. The stock
floorplan stage's setup repair, run with this build's 15 ps setup margin,
made ten threshold swaps (``VTSwapSpeed``), one of them this flop to
``DFFHQNx1_ASAP7_75t_SL``, which the flow lists in ``DONT_USE_CELLS``; the
flow's scan swap then kept the flop's threshold (``SDFHx1_ASAP7_75t_SL``).
Sign-off's own cell checks did not flag it. The flat timing script failed,
as it should on a miss: functional mode hold -8.5 ps at SS and -0.7 ps at
FF, setup +2.5 ps at SS; shift mode passes at both corners.

Pending list. The partition's own run in ``make signoff`` read the list of
commit 66fdbbd, whose ``lookup_partition:clocks`` row then had nothing under
it, and gave SIGNOFF FAIL for that alone; the row and the top's ``levels``
row were removed (3f823a3) and the partition's sign-off rerun on the same
build gave SIGNOFF PASS (runs/lookup_partition_signoff.rst). The top's
``placement`` and ``lvs`` rows were removed (1bb899a) before its sign-off
started, after a row count on the placed top showed the two 7 um row pieces
gone. After the run, the ``slack``, ``clocks`` and ``electrical`` rows took
this build's figures and a ``routing`` row was added (2b65ccb). A second
full sign-off of the same build with that list (``signoff run
signoff/firefinch_dfa.toml -j 12 --out build/signoff/firefinch_dfa_rerun``
in the release checkout, 31 minutes) gave::

    SIGNOFF OPEN firefinch_dfa (not signed off): 27 passed; open: routing, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt

so every miss of the top's sign-off is on the list with its figure. ``make signoff`` ended with::

    signoff: a partition check failed
    signoff: lookup_partition SIGNOFF PASS
    signoff: firefinch_dfa SIGNOFF FAIL

where the failed partition check is the partition's first sign-off run
(pending row), and the top's checks that failed are its sign-off, the cell
report and flat timing.

Scan chain 9 on ``ctrl_clk``
----------------------------

The top's SDCs counted every ``scan_in`` and ``scan_out`` port from ``clk``,
but chain 9 carries the ``ctrl_clk`` flops, so sign-off measured
``scan_in[9]``'s hold against a ``clk`` register 125 ps ahead of the
``ctrl_clk`` register that captures it. The functional, shift and flow SDCs
now count chain 9's ports from ``ctrl_clk``. ``signoff run
signoff/firefinch_dfa.toml --only slack,sdc,constrained,exceptions,crossings,clocks -j 3``
with those SDCs on the fourth build's layout (a scratch copy of the
checkout, reading the release build)::

    OPEN  slack        38 of 42 items passed, 181 s
            fail hold/func/SS: -0.008537 ns (at least 0), u_config_bridge.response_code[0]$_SDFFCE_PN0P_/QN to u_control_regs.s_axil_bresp[0]$_SDFF_PP0_/D; 2 of 22762 endpoints miss
            fail hold/func/FF: -0.002916 ns (at least 0), s_axis_tdata[254] to u_ingress.write_data[254]$_DFF_P_/D; 3 of 22762 endpoints miss
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  crossings    5 of 5 items passed
    OPEN  clocks       13 of 16 items passed

The ``scan_in[9]`` miss is gone and TT passes; the misses left are two
``clk`` to ``ctrl_clk`` paths from the configuration bridge into the control
registers (-8.5 ps at SS, also the worst path of flat timing) and three at
FF on the payload input (-2.9 ps). The layout was not rebuilt with the new
SDCs, and no full sign-off run has read them.
