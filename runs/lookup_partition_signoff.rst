Partition sign-off
==================

First run on the routed layout
------------------------------

The first routed layout (bank gap, commit 2d75248) was judged by
``make signoff-lookup_partition``. Every check on the layout passed but two
items, besides the rows of ``signoff/pending`` that still named the missing
database::

    fail slew/func/SS: 32 pins over; worst _60807_/A2 0.3408 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

Both went back into the flow (commit 27f4a85, see ``lookup_partition_route.rst``).

Run on the rebuilt layout
-------------------------

``signoff run signoff/lookup_partition.toml -j 8 --out build/signoff/lookup_partition --record``
on the layout of commit a58e471 (flow of 27f4a85 with the keep-outs removed
after routing)::

    SIGNOFF FAIL lookup_partition (not signed off): 26 passed; failed: clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +101.5 / +198.2 / +250.5 ps
   * - hold slack, SS / TT / FF
     - +2.2 / +8.0 / +5.3 ps
   * - clock latency, skew at the registers
     - 294 ps, 77 ps (SS)
   * - power, of which SRAMs
     - 42.9 mW, 37.5 mW
   * - static IR drop (limit 1%)
     - 0.75%, 5.3 mV
   * - router markers, DRC violations
     - 0, 0 (18,139 markers in the 14 rules that stock blocks break)
   * - placed cells, utilisation
     - 38,226, 54.1%
   * - mutants caught, all modules and control
     - 90%, 75%

The failures left::

    fail slew/func/SS: 31 pins over; worst _44901_/B 0.3363 ns (at most 0.32), place5981/A 0.3362 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]
    fail port_skew/func/SS/clk: 0.05875 ns (at most 0.05555), g_compare[1].u_compare.result[57]$_DFF_P_/CLK at 0.3529, mean 0.2942; 1 of 339 port registers over
    fail slew/func/TT: 131.8 ps (at most 60), g_lane[1].rm_root[9]$_DFF_P_/CLK; 1 of 5402 pins over

All 31 slew misses are loads of one net, ``net5979``, which a
``BUFx6f_ASAP7_75t_L`` (``place5982``) drives into 79 loads, AND2 inputs of the
way 1 compare (``g_compare[1].u_compare.bank0_data``) and one buffer. The repair margins of
20% did not split it, since the flow's wire estimates put its slew under
256 ps, and extraction gives up to 336 ps. A fanout limit in the flow's
constraints, or a larger margin, would split it in the next build; neither
was tried. ``scan_in[4]`` reaches its first flop without
a buffer, and ``g_lane[1].rm_root[9]`` is clocked straight from a trunk net,
120 um from its driver (``clkbuf_4_11__f_clk_regs``). Among the 339
registers on port paths, one is clocked 58.8 ps after their mean at SS,
3.2 ps over the 5% of the period allowed.

Not judged here, as the tool's notes say: the macros' timing and power
rest on their typical-only views and are estimates; the LVS traced metal to
the cells' pins, since the kit has no LVS deck; the equivalence of 174 of
17,189 compare points rests on 20,000 random cycles.

Run on the layout of the flow at 06cdbc6
----------------------------------------

The flow took the fixes that the run above called for: a buffer on each scan
input (5ee6ae8), a fanout limit of 32 in the flow's constraints (af21f88),
and ``flow/common/clock_fix.tcl`` after the tree (54a01b7), which moved one
register 91 um from its driver on a trunk net to a leaf and found no port
register more than 17 ps off the port registers' mean in the flow's
estimates. The partition was placed, clock-tree built, routed and streamed
again from its floorplan (``make`` targets of the Makefile, eight threads;
the detailed route ended with 2 M4 spacing markers, below). Scan shift passed
through all 5 chains of the new netlist and failed on each damaged copy.

``signoff run signoff/lookup_partition.toml -j 6 --record``::

    SIGNOFF FAIL lookup_partition (not signed off): 26 passed; failed: electrical; open: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` failed only on its pending row, under which nothing failed any
more: the slew misses and the unbuffered scan input are gone, and the row was
removed. The one miss left::

    fail port_skew/func/SS/clk: 0.058587 ns (at most 0.05555), g_compare[1].u_compare.hit[7]$_DFF_P_/CLK at 0.3471, mean 0.2885; 1 of 339 port registers over
    fail port_skew/func/TT/clk: 0.056758 ns (at most 0.05555), ...
    fail port_skew/func/FF/clk: 0.056085 ns (at most 0.05555), ...

``hit[7]`` sits 2.2 um from its leaf buffer, ``clkbuf_leaf_53_clk_regs``,
with ten ``result`` registers of the same compare unit; the whole leaf, in
the north-west of the way 1 compare, arrives late once extracted, as
``result[57]`` did in the run before. The flow's estimate after the tree put
no port register more than 17 ps off the mean, so its 25 ps move threshold
did not touch it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +53.6 ps (``cfg_addr_q[1]`` to ``u_table_write.cfg_rdata[12]``, through a
       buffer tree the fanout limit built)
   * - hold slack, worst corner
     - +1.4 ps
   * - power
     - 42.9 mW
   * - router markers, routing check, DRC
     - 2 (below), routing check passes, DRC passes

The detailed route left two ``Metal Spacing`` markers on M4 between the
SRAMs' obstruction and the wires into ``bank1_data[0]`` and
``bank0_data[0]`` of the way 1 compare (x = 17.6 and 83.9 um, y = 225.7 um),
unchanged over its last 58 iterations. Sign-off's own router check, with
the fixed wires and the technology LEF's rules, and its DRC pass on that
layout. A scripted reroute of the two nets on the routed database
(``flow/lookup_partition/reroute.tcl``, run in a scratch copy) stopped in
its first pass with ``DRT-1231`` (a pin without access point, on a net it
had not touched); it is not part of the flow.

The partition's views were written again from this layout, one corner a
session; its LEF equals the one the top was built with, and the clock tree
path of the slow view is 235.6 to 320.7 ps (fast 148.6 to 225.8 ps).

Release run
-----------

``make signoff`` from a clean checkout of commit 5fde9a1 rebuilt the
partition from synthesis, with the flow of 06cdbc6 unchanged, on eight
threads. Its routed database, netlist, LEF and Liberty views are byte for
byte those of the build above (SHA-1 of ``5_2_route.odb``, ``6_final.v``
and the views equal), so the flow repeats exactly at a fixed thread count.
Its sign-off run gave the same figures::

    SIGNOFF OPEN lookup_partition (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check, the scan shift simulation (5 chains, 5,402 flops), the
three damaged copies of the scan netlist (each fails) and the cell report
(7.95% SLVT, no cell outside the list) passed in the same run.

The cause of the one miss is now known. The flow's port register step
(``cfix_balance_port_registers`` in ``flow/lookup_partition/post_cts.tcl``)
skips every register on a ``scan_out`` path, while sign-off counts the
chain-end registers that drive ``scan_out`` as port registers in the
functional mode (339 registers against the flow's 332). ``hit[7]`` ends
chain 4, so the step never looked at it; its estimate after the tree was
32.2 ps off the mean, over the step's 25 ps threshold. A trial of the tree
stage with ``scan_out`` chain ends counted moved it (runs/lookup_partition_eco.rst);
that change needs a rebuild of the partition from its tree and of the top.


Second release run: SIGNOFF PASS
--------------------------------

The flow's port register step now counts the chain-end registers on
``scan_out`` (commit 66fdbbd). ``make signoff`` from a clean checkout of
66fdbbd rebuilt the partition from synthesis on eight threads. At the tree
the step found 336 port registers and moved ``hit[7]``, 32.2 ps off their
mean, to ``clknet_leaf_51_clk_regs``; the detailed route ended with the
same 2 M4 markers at the SRAM data pins as before. SHA-1 of the routed
database ``9de9072``, of the GDS ``8d514a0``, of the netlist ``af15ab6``.

The run's own sign-off of the partition gave::

    FAIL  clocks       10 of 11 items passed, 226 s
            fail pending/*: nothing fails under the pending row lookup_partition:clocks: remove the row
    SIGNOFF FAIL lookup_partition (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

so every check passed and only the list of open items was out of date. The
row was removed (commit 3f823a3), with the top's ``levels`` row, which waits
on this one, and sign-off was run again on the same build
(``signoff run signoff/lookup_partition.toml -j 4 --out build/signoff/lookup_partition``
in the release checkout)::

    SIGNOFF PASS lookup_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +48.0 / +209.9 / +264.9 ps (SS: ``cfg_addr_q[1]`` to ``u_table_write.cfg_rdata[12]``)
   * - hold slack, SS / TT / FF
     - +5.2 / +5.8 / +0.5 ps (FF: ``cfg_addr[8]`` to ``cfg_addr_q[8]``)
   * - port skew, SS / TT / FF (limit 55.6 ps)
     - 37.9 / 35.0 / 33.6 ps, worst ``hit[7]``, 0 of 339 over
   * - clock slew at TT (limit 60 ps), clock skew, latency
     - 46.9 ps, 68.0 ps, 287.7 ps (SS)
   * - slew at SS (limit 320 ps)
     - 0 pins over, worst 274.2 ps
   * - power, of which SRAMs
     - 42.85 mW, 37.45 mW
   * - static IR drop (limit 1%)
     - 0.75%, 5.3 mV
   * - placed cells, utilisation, cell area
     - 38,789, 54.2%, 5,296.5 um2
   * - router check, DRC violations
     - 0, 0

The same run's floorplan check (51.70% utilisation, 5 chains of 1,080 to
1,081 flops), scan shift through all 5 chains of the routed netlist, the
three damaged copies (open, crossed and enable, each fails) and the cell
report (7.94% SLVT, no cell outside the list) passed.

Hold at FF is +0.5 ps on an input port path (``cfg_addr[8]``); sign-off
passes it, and the margin is thin. Flat timing of the top reads hold inside
a partition a few picoseconds worse than the partition alone, so the flat
run of this build is the one to read for it (``firefinch_dfa_signoff.rst``).

Rebuild with hold margin and reordered chains (flow of 6ef547f)
----------------------------------------------------------------

The partition was rebuilt from synthesis with ``make place-lookup_partition``,
``final-lookup_partition`` and ``abstract-lookup_partition`` on the flow of
commit 6ef547f (the RTL unchanged). Three changes reached it: a hold margin of
15 ps in place of 10 (with the buffer limit at 40% of instances), chains
reordered along the built tree before the clock-tree repair, and the stop
check on unapproved cells after each stage. Its timing views leave out the
output load as well as the input driver (commit 13770c0, in place before the
views were written).

Sign-off on that build, run with ``--record``, gave::

    SIGNOFF PASS lookup_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run before it, without ``--record``, gave the same 28 passes and failed
only ``record`` (cell area 5,107.9 against 5,296.1 um2, setup 29.0 against
53.6 ps), which is what moved.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (66fdbbd)
     - rebuild (6ef547f)
   * - setup slack, SS
     - +48.0 ps
     - +29.0 ps (``u_match_queue.read_pointer[1]`` to ``scan_out[4]``)
   * - hold slack, SS / TT / FF
     - +5.2 / +5.8 / +0.5 ps
     - +17.2 / +11.8 / +6.5 ps (FF: ``cfg_addr[8]`` to ``cfg_addr_q[8]``)
   * - port skew, worst corner (limit 55.6 ps)
     - 37.9 ps
     - 46.0 ps
   * - clock slew, skew, latency
     - 46.9 ps, 68.0 ps, 287.7 ps
     - 31.9 ps, 76.3 ps, 290.4 ps
   * - hold buffers, on shift paths
     - 4,282, 3,130
     - 1,681, 182
   * - placed cells, cell area
     - 38,789, 5,296.5 um2
     - 36,200, 5,107.9 um2
   * - SLVT share
     - 7.94%
     - 8.52%
   * - power, static IR drop
     - 42.85 mW, 0.75%
     - 42.85 mW, 0.75%
   * - router check, DRC violations
     - 2 router markers (passed), 0
     - 0, 0

In the same build the floorplan check (51.70% utilisation, 5,402 flops on 5
chains), scan shift through all 5 chains, the three damaged copies (each
fails) and the cell report (no cell outside the list) passed.
