First clean sign-off run
========================

``make signoff`` ran once from a clean checkout of commit f5b8673, with
``build/`` empty, on this machine (15 cores, partition flow on 8 threads,
top flow on 12). It rebuilt both levels from the RTL to GDS, ran ``signoff``
on each level and then the project's own checks. It took 3 hours 49 minutes
from the start to the top's GDS: 1 hour 10 minutes for the partition, then 2
hours 37 minutes for the top, 1 hour 53 minutes of it in detailed routing
and the steps after it. The top's sign-off took 38 minutes after that.

The partition came out bit for bit as the partition that was signed off
before: its synthesis netlist and placed database have the same checksums as
those of the flow of commit 6ef547f, and its global route the same wire
length (400,917 um). The top was built for the first time from synthesis on
the current flow, with the floorplan repaired to a setup margin of 50 ps and
the port buffers moved beside their pins.

``runs/firefinch_dfa_routed.png`` and its small copy showed the routed top
of this run until the second clean run (runs/second_clean_signoff.rst)
replaced them (``make picture-routed-firefinch_dfa``). The partition's picture,
``runs/lookup_partition_routed.png``, shows the same layout as before.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what failed
   * - ``lookup_partition``
     - SIGNOFF PASS, 29 checks passed; with ``--release`` also SIGNOFF PASS
     - nothing
   * - ``firefinch_dfa``
     - SIGNOFF FAIL, 29 checks passed
     - ``slack`` (hold at SS and FF) and ``electrical`` (slew at three pins)

The top's two failures, as sign-off printed them::

    fail slew/func/SS: 3 pins over; worst sram_clock_buffer_2/A 0.3447 ns (at most 0.32), sram_clock_buffer_4/A 0.3428 ns (at most 0.32)
    fail hold/func/SS: -0.008144 ns (at least 0), u_config_bridge.response_code[0]$_SDFFCE_PN0P_/QN to u_control_regs.s_axil_bresp[0]$_SDFF_PP0_/D; 3 of 22762 endpoints miss, by 0.0106 ns in all
    fail hold/func/FF: -0.009388 ns (at least 0), u_match_merge.stage_data[40]$_DFF_P_/QN to u_match_merge.u_fifo.u_macro/wd_in[40]; 12 of 22762 endpoints miss, by 0.04107 ns in all

The shift mode fails on the same pins and paths.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack at SS, TT, FF (ps)
     - +29.0, +153.5, +224.9
     - +12.8, +237.1, +314.8
   * - hold slack at SS, TT, FF (ps)
     - +17.2, +11.8, +6.5
     - -8.1, +6.8, -9.4
   * - port skew (ps, limit 55.6)
     - 46.0
     - 46.0
   * - placed cells
     - 36,200
     - 60,541 (41,149 logic)
   * - cell area (um2)
     - 5,107.9
     - 8,599.6
   * - static IR drop
     - 0.75%
     - 1.63% (11.4 mV)
   * - power at the workload (mW)
     - 42.85
     - 207.5
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - floorplan check, placed
     - pass
     - (held by the flow's stop checks)
   * - scan shift, every chain
     - pass (5 chains); each damaged copy fails as it should
     - pass (30 chains, 297 s)
   * - scan clock check
     - n/a
     - pass (10 chains, each on one clock)
   * - four-state check
     - n/a
     - pass
   * - cell report
     - pass (SLVT 8.52%)
     - pass (LVT 34.55%, RVT 61.29%, SLVT 4.16% of 60,541 cells)
   * - hold buffers
     - 1,681, 182 on shift paths
     - 9,129, 1,250 on shift paths (10,119 and 1,158 in the sixth build)
   * - flat timing
     - n/a
     - FAIL: hold -9.4 ps at FF and -8.1 ps at SS in func mode, -2.9 ps at
       FF in shift mode; setup +17.5 ps at SS
   * - partition port comparison
     - n/a
     - FAIL: hold into the partitions 10.3 ps worse flat than on the views at
       SS (tolerance 6 ps), 5.9 ps at FF
   * - hand-off view checks
     - n/a
     - pass, every check, ``m_axis_tvalid`` included

The view checks pass on every arc now that the port buffers stand beside
their pins, so the row that held ``m_axis_tvalid``'s clock to output open is
gone from ``signoff/pending``.

Flat timing finds one more hold miss than sign-off, inside a partition:
``u_dispatcher.done_credit[2]`` to ``u_partition_2/done_credit_q`` misses by
2.9 ps at FF, where the partition's views read +3.0 ps at its pin. Global
route padded paths into the partitions only to the stage's margin of 10 ps.
Since commit e3ecdf5 they keep 25 ps, which covers the 10.3 ps by which
flat timing reads them worse than the views at SS.

Top: slew and hold at three SRAMs
---------------------------------

All twelve hold misses at FF end on the data pins of three SRAMs: the match
FIFO (``u_match_merge.u_fifo``) and two flow table macros
(``u_flow_table.g_macro[2]`` and ``[3]``). Those three are the SRAMs whose
clock buffers carry the slew misses. Each SRAM is clocked through an LVT
buffer beside its clock pin, hung on the register tree after the tree is
built. ``top_balance_srams`` then moves the buffer's input up the tree while
the placement estimate has the SRAM more than 20 ps later than the registers'
mean. The three buffers went four levels up, to ``clknet_2_3_0_clk_regs``,
whose driver stands near the south edge, 204 to 233 um from them::

    cts: SRAM u_flow_table.g_macro[2].u_sram.u_macro/clk fed 4 levels higher, arrives 730.7 ps against the registers' 771.0 ps
    cts: SRAM u_flow_table.g_macro[3].u_sram.u_macro/clk fed 4 levels higher, arrives 730.6 ps against the registers' 771.0 ps
    cts: SRAM u_match_merge.u_fifo.u_macro/clk fed 4 levels higher, arrives 752.6 ps against the registers' 771.0 ps

Extracted, that wire gives 341 to 345 ps of slew at the buffers' inputs, and
the buffer driving the match FIFO's clock took 164 ps at FF. The FIFO's clock
then came 92 ps after the clock of the register that launches its write
data, where the estimate had it 40 ps ahead, and the SRAM's 50 ps hold time
did the rest::

    ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)      0.3455
    ^ sram_clock_buffer_2/Y (BUFx4_ASAP7_75t_L)         0.5093   (0.1638)
    ^ u_match_merge.u_fifo.u_macro/clk (fakeram7_128x64) 0.5142
                                    library hold time   0.0500
                                       -0.0094   slack (VIOLATED)

The buffers of the other four SRAMs stand 139 to 191 um from their feeds'
drivers and passed.

A first change stopped the move at any feed whose driver stood more than
120 um from the SRAM's buffer. Tried on the clean run's placement through
the clock tree, it left five SRAMs 0 levels up and 160 to 190 ps late
(``arrives 965.4 ps against the registers' 771.0 ps``), so it was dropped.
Since commit e3ecdf5 a feed that far away reaches the buffer through a
BUFx12 repeater halfway along, shared by the buffers within 120 um of it
(``top_balance_srams 20 120``). On the same placement the tree step then
placed four repeaters and brought every SRAM within 20 ps of the registers'
mean, with setup at -26.8 ps and hold at +18.3 ps (SS) and +15.0 ps (FF)
after the stage's repair, against -25.5, +14.3 and +12.0 ps in the clean
run::

    cts: SRAM u_flow_table.g_macro[2].u_sram.u_macro/clk fed 3 levels higher, arrives 777.7 ps against the registers' 771.0 ps
    cts: SRAM u_match_merge.u_fifo.u_macro/clk fed 4 levels higher, arrives 725.8 ps against the registers' 771.0 ps
    cts: 4 repeaters on SRAM feeds

The trial went on through global route (``build/topx3``, flow of commit
e3ecdf5, eight threads). Slew at the SRAM clock buffers' inputs, read at SS
with global-route parasitics in a session of its own, against the clean
run's database read the same way:

.. list-table::
   :header-rows: 1

   * - pin
     - clean run (ps)
     - trial (ps)
   * - ``sram_clock_buffer_0/A`` to ``_6/A``
     - 87 to 290; buffers 2, 3 and 4 at 287 to 290
     - 52 to 98
   * - repeater inputs (four)
     - none
     - 61 to 118

Sign-off read the clean run's three worst at 341 to 345 ps once extracted,
so the estimate here runs about 55 ps low on those wires. The trial's global
route kept setup at +14.5 ps at SS (``scan_out[8]`` again the only endpoint
short of the margin) and hold at +30.1 ps (SS) and +15.0 ps (FF), against
+11.4, +28.6 and +14.8 ps in the clean run, with no overflow. It was not
routed in detail.

Top: hold from ``clk`` to ``ctrl_clk``
--------------------------------------

The three misses at SS run from the configuration bridge (``clk``) to the
control registers (``ctrl_clk``). Global route pads these paths to 70 ps of
hold on its estimates, against the 58 ps by which the estimates misjudged
the two trees in the fourth build. Here ``s_axil_bresp[0]`` kept 70.0 ps at
global route and missed by 8.1 ps once extracted, so the estimate was 78 ps
off::

    cfix: u_control_regs.s_axil_bresp[0]$_SDFF_PP0_/D 70.0 ps of hold, 1 buffers for 70 ps

Since commit e3ecdf5 these paths keep 100 ps at global route.

Setup at global route
---------------------

Global route left setup at +11.4 ps at SS, short of the repair's margin of
50 ps on one endpoint only, ``scan_out[8]``. Its path runs from the end of
chain 8 to the west edge. In the sixth build the same endpoint read +6.7 ps
at global route and more than 120 ps at sign-off, and here sign-off's worst
setup path was elsewhere (+12.8 ps).

Not done in this run
--------------------

The flow changes of commit e3ecdf5 have been through the clock tree on the
clean run's placement only, not through a build to GDS. No
ECO ran: the ECO stage takes the top's whole routed database through the
router again, which did not fit before this record was written. Release 1.0
is not made, since the top is not signed off.
