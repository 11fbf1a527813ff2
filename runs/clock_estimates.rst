Clock arrivals: global-route estimates against the extracted top
=================================================================

The second top build (flow of fcd1100) met hold at global route with 27.5 ps
to spare at SS and missed it by 5.6 ps once extracted, and its port registers
passed the flow's port skew step and failed sign-off's. To find out why, the
clock arrival of every register clock pin, SRAM clock pin and partition clock
pin was read twice at SS and FF: from that build's ``5_1_grt.odb`` with
``estimate_parasitics -global_routing`` (the flow's view at the stage where
hold is last repaired), and from its ``6_final.v`` and ``6_final.spef`` in
``sta`` (the flow's own extraction, which gave the same slews as sign-off to
the hundredth of a picosecond on the worst pin, 400.09 ps). Both sessions read
``constraints/firefinch_dfa_func.sdc`` and took the arrival midway between
early and late, as sign-off's port budgets do. The probe scripts were scratch
files and are not part of the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - clock pins
     - corner
     - global route, mean
     - extracted, mean
     - change, mean (range)
   * - 10,135 ``clk`` registers
     - SS
     - 812.5 ps
     - 731.6 ps
     - -81.0 ps (-120.0 to -69.2)
   * - 10,135 ``clk`` registers
     - FF
     - 500.8 ps
     - 449.3 ps
     - -51.5 ps (-79.3 to -42.0)
   * - 98 ``ctrl_clk`` registers
     - SS
     - 797.2 ps
     - 773.7 ps
     - -23.4 ps
   * - ``u_partition_0/clk`` to ``u_partition_3/clk``
     - SS
     - 502.0 to 542.6 ps
     - 472.3 to 548.7 ps
     - -29.7, -17.2, -5.7, +6.1 ps
   * - seven top SRAM clock pins
     - SS
     - 790.9 to 898.2 ps
     - 686.2 to 797.7 ps
     - -79.0 to -119.8 ps

The register tree arrives 81 ps earlier at SS once extracted, while the
partitions' clock pins, which sit behind chains of 15 delay buffers, move by
-30 to +6 ps. The partitions therefore end up 50 to 87 ps later than the top
registers that talk to them, the east ones most. This is the offset that the
second build's final report showed (partition clock pins 60 to 85 ps later
than the top's port registers) and the cause of its hold misses into
``u_partition_0/scan_in``.

The difference sits in the long trunk and leaf nets. On the path of
``scan_in[12]``, the load of each trunk buffer was estimated 30 to 65% higher
than extracted (``wire13633/Y`` 30.4 fF against 18.5 fF, ``clk`` 22.2 fF
against 13.7 fF), and the wire delay into ``clkbuf_0_clk_pad_0`` 33.9 ps
against 19.3 ps. The tree's upper nets carry the tree builder's non-default
rule (double spacing), which the estimate does not model, so their coupling
capacitance is overstated. Signal nets go the other way: the south strip's
drivers read 270 to 290 ps of slew at global route and up to 400 ps
extracted, so one scale factor for all nets does not fit.

What follows
------------

The flow (commit 5fde9a1) pads a partition's input pins reached from a top
port to 60 ps of hold at global route. A calibrated fix needs the clock
estimates brought to the extracted ones, for example by balancing the
partitions against the register tree with the measured 50 to 80 ps offset or
by estimating the tree's nets with their rule's spacing. Neither has been
built or tried.

The same comparison was not made for the partition, whose port skew miss has
another cause: its flow leaves the chain-end registers that drive
``scan_out`` out of the port registers it balances, while sign-off counts
them (336 registers against sign-off's 339). ``g_compare[1].u_compare.hit[7]``
is one of them.
