firefinch_dfa placement
=======================

The top was synthesised with the partition as a black box, cut from the
partition's RTL at build time, and placed with four instances of the
partition's abstract. The abstract was written from the partition's placed
database (101.52 x 226.53 um) in a session with one corner, from its SDC
without the driving cell and derate, so that the top's derate is not applied
twice. Timing was read at SS with ideal clocks, placement parasitics, 5%
derate and 30 ps setup uncertainty.

The committed flow stopped twice before placement. Synthesis stopped because
the package gave the top five scan chains on ``clk`` where 10,280 scan flops
need nine. The floorplan's own stop check then found ``rst_n`` and
``ctrl_rst_n`` without an input delay in the flow constraints, and 28 match
record flops in ``match_merge`` behind partition outputs (``match_data[22:16]``)
that the partition drives with constants, so its timing model has no arc for
them. The run recorded here used build-only copies with nine chains, input
delays on the resets and case analysis on those seven bits. The first two
fixes are now committed. The reserved match bits are still open: the top must
stop registering them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - own cells at synthesis
     - 44,633 (6,109 um2), 35,100 before per-line buffer allocation
   * - scan flops
     - 10,280 on ``clk`` in 9 chains, 96 on ``ctrl_clk`` in 1 chain
   * - die
     - 541.08 x 270.54 um (2:1)
   * - south strip
     - 41.74 um, derived from 712 wires across the busiest cut at half of
       the 34.2 M4 and M6 tracks per um left by the straps
   * - channels between partitions
     - 10.75 um, without rows
   * - worst setup slack
     - +100.4 ps, ``u_ingress.u_descriptors.read_pointer[0]`` to
       ``u_dispatcher.disp_state[0]``
   * - Vt mix
     - 36.4% LVT, 54.5% RVT, 9.2% SLVT of 45,656 instances
   * - slew
     - 6 misses up to 17 ps over 320 ps at ``u_match_merge`` output
       register inputs

The strip is narrower than the plan's 45 to 50 um because the partition has
356 signal pins, fewer than the plan counted. Global routing of the placed
top confirms it (design review R9): the busiest cut of the strip uses 676 of
1,521 M4 and M6 tracks (44.4%), with no overflow, and M7, the only layer that
crosses the partitions, is 1.3% used.

The picture is runs/firefinch_dfa_placed.png. Not done at this stage: clock
tree, hold, routing, and timing against the partition's final views.
