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
