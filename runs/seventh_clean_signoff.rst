Seventh clean sign-off run
==========================

``make signoff`` ran from a clean checkout of commit e1a11fc, with
``build/`` empty, on a newly laid machine (15 cores; partition flow on 8
threads, top flow on 12). Against the run of e71cc23
(runs/sixth_clean_signoff.rst), commit e1a11fc holds the same RTL and
constraints, and:

- the testbench applies every input of the block 100 ps after the clock
  edge that it is driven on (commit 4b29d28; the cause is below);
- the workload run draws packet lengths in runs of 12 packets, seven of 64
  bytes, four of 576 and one of 1,500 in random order (commit bc14fc7), as
  the specification's Budgets section now states;
- the top's clock ECO stage on the routed database (commit 2ce97f5), which
  ``make signoff`` runs between the top's detailed route and its final report and
  GDS;
- the ``refill`` run placed by the rotating lane tie (commit c9a921d) and
  the four-state check's fault patch regenerated (commit 8485dc8).

Two steps ran outside ``make signoff`` on the same checkout: ``make
synth-firefinch_dfa`` was started by hand at 15:52, beside the partition's
detailed route, and ``make signoff`` found its netlist in place (the same
command that ``make signoff`` runs; the top's synthesis does not read the
partition); and the ``record`` runs described under each level.

Timing of the run: started 14:43; partition synthesis to GDS until 16:03,
its views until 16:10, its sign-off and checks beside the top's build;
top floorplan from 16:10, placement until 16:21, clock tree until 16:39,
global route until 17:06, detailed route until 19:12 (2 hours 7 minutes on
12 threads, with the partition's record runs beside it), fill and the
ECO's extraction until about 19:18, the ECO's edits and repair until
19:25, its first routing attempt until about 19:43, its second until the
stop at 20:32.

The gate simulation hang of the run of e71cc23
----------------------------------------------

In the run of e71cc23, sign-off's gate simulation of the synthesis netlist
stopped at the watchdog in every run, after the table load. A probe of the
control registers in a scratch copy of the netlist (Verilator, ``directed``
run) showed the cause at cycles 28,406 to 28,410: the bench drove the
AXI4-Lite inputs in the same time step as the ``ctrl_clk`` edge. The control
registers' ``read_ready`` register took the new ``s_axil_arvalid`` at that
edge, while the state bits of the same state machine, separate registers in
the netlist after synthesis recoded it one-hot, took the old one. The bench
saw a handshake that the state machine never took, and the read got no
response. In the RTL the state machine is one block, so the RTL runs could
not split it; the final netlist passed every run but ``refill`` in the run
of e71cc23, and why its order of evaluation did not split the state machine
was not looked into.
``equiv`` passed on the same netlists: the netlists and the RTL are
equivalent, and the difference was the simulator's ordering of a zero-delay
input change at the sampling edge, not a fault of the design. With every
input applied 100 ps after its edge (commit 4b29d28), the synthesis netlist
of e71cc23 passed the ``directed`` run in the scratch copy, and the RTL
passed all twelve runs.

Partition
---------

The partition's RTL, constraints and flow are those of release 1.1, and its
layout came out byte for byte the same (``3_place.odb`` 360ae1a94143,
``6_final.odb`` 0379fca7d3a3, as in the runs of 2cc4c70, 72c2eb0 and
e71cc23). Its GDS was written at 16:03 and its views at 16:10. Its sign-off
in ``make signoff`` failed one check::

    FAIL  record       14 of 15 items passed, 0 s
            fail bench_partition_bytes_per_kcycle: 1665, recorded as 1745 (within 34.9)
    SIGNOFF FAIL lookup_partition (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figure was that of release 1.1's RTL and its single workload
case; the workload now draws six cases in runs of 12 packets, whose slowest
partition reads 1,665. ``signoff run signoff/lookup_partition.toml
--record`` on the same layout (``-j 4``, 16:41 to 17:30) renewed
``runs/signoff.csv`` (throughput 1,665, power 43.075 mW from 42.836, cell
area 5,106.63 um2 from 5,107.93) and passed. A second run on the same
layout without ``--record`` (``-j 3``, ``--out
build/signoff/lookup_partition-final``) gave::

    SIGNOFF PASS lookup_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every partition check of ``make signoff`` passed: scan shift through its
five chains (with the two bad inputs failing), the floorplan check, the
cell report (SLVT 8.52%) and the hold buffer count (1,679, 193 of them on
scan shift paths). Its sign-off figures: setup +44.7 ps at SS, +197.3 ps at
TT, +253.9 ps at FF; hold +16.4 ps at SS, +9.8 ps at TT, +3.7 ps at FF; port
skew 43.7 ps; clock skew 75.7 ps; IR drop 0.75% (5.3 mV); power 43.08 mW at
the workload (37.4 mW of it in the SRAMs, from their typical-only views);
the bench runs took 99 s together.

Top
---

The top was built again from synthesis on the same RTL as in the run of
e71cc23, and the flow up to detailed routing read the same figures: global
route after repair setup +43.1 ps at SS and hold +13.8 ps at FF; the
ECO's extraction of the routed layout read setup +32.8 ps and hold
+10.0 ps at SS, and hold -0.8 ps at FF, the run of e71cc23's final report,
and the router's check on the routed layout read back 760 markers, as in
the trial of the ECO stage on the layout of e71cc23.

Before the top's sign-off ran, its bench figure in ``runs/signoff.csv``
was renewed by ``signoff run signoff/firefinch_dfa.toml --only bench
--record`` (16:38 to 16:41, every run passing, 1,665 bytes per 1,000
cycles), so that the ``record`` check compares the top with the current
workload.

The clock ECO stage
~~~~~~~~~~~~~~~~~~~

``make eco-firefinch_dfa`` (inside ``make signoff``) started its edits at
about 19:18. Its log (``5_4_eco.log``)::

    eco: before slow setup wns     32.8 ps, hold wns     10.0 ps
    eco: before fast setup wns    267.5 ps, hold wns     -0.8 ps
    eco_clock: clk registers' mean slow 757.2 fast 466.0
    eco_clock: ctrl_clk registers' mean slow 798.2 fast 463.9
    eco_clock: u_ingress.u_beat_gate.u_icg had 90.4 ps of output slew, now ICGx2
    eco_clock: clknet_leaf_38_u_ingress.beat_clk had 36 registers at up to 121.2 ps of slew, 18 of them now on eco_leaf_0
    eco_clock: u_core_reset.pipe1_n$_DFF_P_ +61.1 ps off the mean, moved from clknet_leaf_0_clk_regs to clknet_leaf_1_clk_regs (+53.6 ps)
    eco_clock: u_core_reset.rst_sync_n$_DFF_P_ +54.9 ps off the mean, moved from clknet_leaf_0_clk_regs to clknet_leaf_219_clk_regs (+8.6 ps)
    eco_clock: u_core_reset.stage1_n$_DFF_PN0_ +62.4 ps off the mean, no leaf within 60 um comes nearer
    eco_clock: u_core_reset.stage2_n$_DFF_PN0_ +62.4 ps off the mean, no leaf within 60 um comes nearer
    eco_clock: u_ingress.ready$_SDFF_PN0_ +81.5 ps off the mean, moved from clknet_leaf_159_clk_regs to clknet_leaf_150_clk_regs (-9.4 ps)
    eco_clock: u_match_merge.out_valid$_SDFF_PN0_ +57.6 ps off the mean, moved from clknet_leaf_107_clk_regs to clknet_leaf_131_clk_regs (+9.1 ps)
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0046] Found 99 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 158 hold buffers.
    [INFO RSZ-0098] No setup violations found
    eco: 159 new cells, 273 nets changed
    eco: 760 markers on 300 nets read back, 573 nets to route
    eco: detailed route, attempt 1
    [ERROR DRT-1231] Pin u_packet_buffer.g_link\[412\].value\[7\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_packet_buffer.g_link\[497\].value\[2\]$_DFF_P_/D does not have access point
    eco: u_packet_buffer.g_link\[412\].value\[7\]$_DFF_P_/SE had no access point, so net12765 is torn up too
    eco: u_packet_buffer.g_link\[497\].value\[2\]$_DFF_P_/D had no access point, so net9805 is torn up too
    eco: detailed route, attempt 2

So the stage did what it was written for on the offsets that the sign-off
of e71cc23 named: the ingress beat gate sized up, its slowest leaf split,
and ``u_ingress.ready`` (the worst port register, +81.5 ps) moved to a
leaf 9.4 ps early. ``stage1_n`` and ``stage2_n``, the core reset
synchroniser's first stages, found no nearer leaf; whether sign-off counts
them among the port registers was not checked. ``pipe1_n`` lands at
+53.6 ps, 2 ps inside the 55.6 ps limit by this estimate. The repair found
one slew violation (the electrical miss of e71cc23 was one pin) and 99
hold endpoints under its 3 ps margin; which clock edits made them was not
read.

The first routing attempt stopped with DRT-1231 on two pins of untouched
packet buffer registers, as in the trial of the stage on the layout of
e71cc23; the second attempt, with those two nets torn up as well, passed
pin access. It then ran the router's full passes over the top: the 0th
iteration ended with 8,963 violations, and the log's last progress line
before the stop was 80% of the 1st iteration at 7,519, 20 minutes into it.

``make signoff`` was stopped by hand there at 20:32, since the rest of the
route, the final stage, the hand-off views and the top's sign-off could
not all finish in the time left (the top's own detailed route had taken
2 hours 7 minutes), so the top of the run of
e1a11fc has no final database, no GDS and no sign-off, and the project's
top checks did not run. What remains open is in the README and in
``signoff/pending``: the pending rows keep the misses of the last top
sign-off that ran to the end (e71cc23).

Next run
~~~~~~~~

The flow is deterministic at a fixed thread count, so a repeat of this run
will reach the same two DRT-1231 pins in the first attempt (about 18
minutes lost). The ECO's route took the whole top through the router's
passes from thousands of violations, like the top's own detailed route
(2 hours 7 minutes here), because the 760 markers read back tear up 300
routed nets across the die. They are torn up because, left in place, they
stopped the partition's first ECO route with DRT-1231 (the comment in
``flow/common/eco.tcl``); a cheaper route of the top was not tried.
