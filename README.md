# firefinch-dfa

firefinch-dfa is the deep-packet-inspection scan block of a network security
processor: a hash-addressed sparse DFA engine on ASAP7 at 900 MHz, built
under a yield-restricted cell list. Payload enters on a 256-bit AXI4-Stream,
waits in a 16 KB packet buffer and is scanned byte by byte by four hardened
lookup partitions, each with two lanes of 12 contexts that walk a DFA held in
a two-way cuckoo hash table. Every accepting transition leaves as a 64-bit
record on a second AXI4-Stream. Software loads the table over AXI4-Lite.

![routed top level](runs/firefinch_dfa_routed.png)

## Status

**The block is not signed off; its partition is.** The RTL is complete at full size and frozen: four
`lookup_partition` instances, the `firefinch_dfa` top and all 39 SRAMs. Both
levels are routed to GDS. `lookup_partition` is signed off: `make signoff` from a clean
checkout of commit 66fdbbd rebuilt it from synthesis, and sign-off gave SIGNOFF PASS with
29 checks passed (timing at every corner in both modes, clocks, electrical, DRC, LVS,
routing, IR drop, power, equivalence, gate simulation, coverage, mutants), once the
list of open items no longer named the port skew miss that the rebuild fixed.
The top, rebuilt in the same run, is not signed off: its sign-off gave
SIGNOFF FAIL, and SIGNOFF OPEN once the list of open items named its new
router markers (a second full run on the same build), with 27 checks passed (DRC, LVS, placement, IR drop 1.63% against 2%,
power, equivalence, gate simulation, levels, record among them). It fails
`routing` on two M6 router markers beside a partition, and misses hold by
10.3 ps at SS on three endpoints (setup passes, +2.5 ps), port skew on two
registers (105 ps against 56 ps) and the slew limit on one pin (329 ps against
320 ps). The project's cell report fails on one SLVT scan flop outside the
approved list, and flat timing fails on the same hold misses. Each open
sign-off item is in signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,111 ps at SS 0.63 V 100 C, 5% OCV | +48.0 ps setup (sign-off, extracted) | runs/lookup_partition_signoff.rst |
| core clock, top | 1,111 ps, as above | +2.5 ps setup at SS (sign-off, extracted) | runs/firefinch_dfa_signoff.rst |
| hold, 8 ps uncertainty, SS and FF | no negative slack | partition +0.5 ps at FF (sign-off, worst corner); top -10.3 ps at SS (3 endpoints), -6.3 ps at TT, -2.9 ps at FF (sign-off); flat timing -8.5 ps at SS | runs/ |
| control clock | 2,222 ps, synchronous to the core clock | timed with the top, within the figures above | runs/firefinch_dfa_signoff.rst |
| scan shift clock | 10,000 ps | partition shift mode passes at every corner; top shift mode passes at SS and FF (flat timing); shift simulated through all 30 chains of the routed top with its routed partitions (31,837 flops) | doc/scan.rst |
| throughput | at least 1,600 bytes per 1,000 cycles per partition | 1,745 (slowest partition, bench `workload`) | doc/verification.rst |
| cell list | no cell outside the approved list | none outside at the routed partition; one `SDFHx1_ASAP7_75t_SL` at the routed top (`scripts/cell_report.py`) | doc/cell_list.rst |
| SLVT share | at most 25% of instances per level | 7.94% partition, 3.59% top, both routed | `scripts/cell_report.py` |
| outline | 2:1 die, partition utilization 52%, channels at most 12 um | 541.08 x 270.54 um die, 51.7% partition at placement, 10.75 um channels | runs/firefinch_dfa_place.rst |
| pins | streams south in bit order, control, clocks and scan west | as specified, held by the floorplan stop checks | runs/firefinch_dfa_place.rst |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7, M8 and M9 straps of 2 um a pair every 10 um | runs/ |
| static IR drop | 1% partition, 2% top | partition 0.75% (5.3 mV) over its own pins; top 1.63% (11.4 mV) on VDD and VSS, fed at the plan's bumps with each partition at its own power | runs/ |
| DRC, LVS | no error beyond a stock block's | DRC and LVS pass at both levels; the top's routing check fails on two M6 router markers | runs/ |
| power | reported | partition 42.9 mW at the workload, most of it SRAMs (typical-only views, an estimate); top 207.8 mW at the workload | runs/ |
| state loop | a context issues again at most 4 cycles after its last issue | 4 cycles by construction | doc/specification.rst |

The partition's figures come from the sign-off run on the layout that
`make signoff` rebuilt from a clean checkout of commit 66fdbbd
(runs/lookup_partition_signoff.rst), the bench figures from commit
3a549d4, and the top's from the same run of `make signoff` at commit 66fdbbd,
its fourth build (runs/firefinch_dfa_route.rst, runs/firefinch_dfa_signoff.rst).

## What is closed and what is open

Closed:

- the specification, interface, integration notes and design review in doc/;
- the reference model with its tests, and the throughput cycle model
  (1.686 bytes per cycle for the slowest partition, runs/cycle_model.rst);
- the RTL at full size, with the testbench's ten runs passing and 100% of
  lines covered; at the top 26 of 30 mutants over all modules and 19 of 20
  in control logic are caught, at the partition 30 of 30 and 16 of 20, and
  each survivor is shown unobservable at the ports in doc/verification.rst
  (sign-off runs of the bench of commit cce8e16);
- the cell list derivation and the per-level compliance and Vt report;
- the constraints of both levels in the functional and shift modes;
- the partition from synthesis to GDS: floorplan, scan chains with a buffer
  at every scan port, clock tree, routing, fill, views for the top (one
  corner a session), and SIGNOFF PASS with 29 checks, rebuilt by `make signoff`
  from a clean checkout of commit 66fdbbd, with its floorplan check, scan shift,
  damaged scan copies and cell report passing in the same run
  (runs/lookup_partition_signoff.rst);
- the top from synthesis to GDS on its designed floorplan, with scan chains
  stitched by location (9 on `clk`, 1 on `ctrl_clk`), a grid fed at the
  plan's bumps, a clock tree balanced between its gated and ungated
  branches, its leaves, its SRAMs and the partitions, and the four routed
  partitions merged into its GDS;
- a full sign-off run on the top's fourth build, from a clean checkout by
  `make signoff`, in which 27 checks passed, among them DRC, LVS, placement,
  IR drop, power, equivalence, gate simulation, crossings and levels
  (runs/firefinch_dfa_signoff.rst);
- the project's own checks, each seen to fail once on a bad input: the
  four-state check of the top's control outputs after reset
  (`scripts/xcheck.py`), the scan shift simulation (`scripts/scan_shift.py`),
  the partition floorplan check (`scripts/check_floorplan.py`), the top's
  scan clock check (`scripts/check_scan_clocks.tcl`), the flat timing script
  (`scripts/flat_timing.tcl`), and the cell list and cell report scripts.

Open (signoff/pending lists each check with its cause and figure):

- the partition's router left two M4 spacing markers at two SRAM data pins,
  which sign-off's routing check and DRC pass; a scripted reroute of the
  two nets stopped with DRT-1231 and is not part of the flow;
- the top's `routing`: two M6 markers (end-of-line and spacing) between
  `net11039` and a partition's obstruction at (326.07, 107.22) um, which the
  detailed router held from its sixth pass to its last; this row was added
  after the release run, whose verdict it made FAIL, and a second full
  sign-off of the same build then gave SIGNOFF OPEN with the four rows;
- the top's `slack`: hold -10.3 ps at SS on three endpoints (worst
  `scan_in[9]` into the `ctrl_clk` chain, whose first register captures
  125 ps after the `clk` register the port's budget is measured from),
  -6.3 ps at TT, -2.9 ps at FF; flat timing of both routed levels reads
  -8.5 ps at SS and -0.7 ps at FF; no ECO has run. The SDCs now count chain
  9's scan ports from `ctrl_clk`; sign-off's timing checks with them on the
  same layout leave hold -8.5 ps at SS (two `clk` to `ctrl_clk` paths from
  the configuration bridge) and -2.9 ps at FF, TT passing
  (runs/firefinch_dfa_signoff.rst); no build has used them;
- the top's `clocks`: port skew 105.0 ps at SS against 55.6 ps on two
  registers, `u_match_merge.read_held` and `read_pointer[6]`, placed beside
  the match FIFO SRAM 230 um north of their port, where no leaf within
  60 um comes nearer the mean;
- the top's `electrical`: one pin over the 320 ps slew limit at SS (329 ps);
- the top's cell report: one scan flop, `u_packet_buffer.u_allocated.read_pointer[0]`,
  is `SDFHx1_ASAP7_75t_SL`, outside the approved list. The stock floorplan
  repair swapped its flop to a threshold that `DONT_USE_CELLS` bars, and the
  flow's scan swap kept it. The scan swap now gives an SLVT flop an LVT twin
  (commit after 66fdbbd, tried on the synthesized netlists of both levels
  with one flop planted as SLVT); no build has run with it;
- `make signoff` from a clean checkout (commit 66fdbbd) ran every stage and
  check at both levels and ended with a failure: the partition's first
  sign-off run failed only on a pending row that no longer had a miss under
  it (removed, then SIGNOFF PASS on the same build), the top's sign-off
  failed on `routing`, and the top's cell report and flat timing failed;
- the ECO stage (`flow/common/eco.tcl`) and the reroute stage are not used
  for any result: the detailed router, given a routed partition in a new
  session, finds hundreds of markers and stops with DRT-1231 even with
  nothing changed (runs/lookup_partition_eco.rst), so an ECO costs a full
  detailed route; the partition's hold at FF is +0.5 ps, a thin margin;
- no clock-path slew script is written, because no SDC sets a clock-path
  slew limit; the sign-off tool's `clocks` check holds
  clock pins to 60 ps at typical;
- the refill request arbiter's order and one `cfg_valid` load in the
  partition, and four places at the top, leave mutants alive that change
  nothing the specification lets the ports show (doc/verification.rst).

The RTL is frozen at commit 3a549d4. From there on an RTL change needs a
reason from a report, a review or a failing test.

## Using the repository

The project needs the tools of an OpenROAD-flow-scripts installation for
ASAP7 (`openroad`, `sta`, `yosys` with `read_slang`, `klayout`), Verilator,
Icarus Verilog, Python 3 with pytest, and the installed sign-off command
`signoff`, which judges every level. `build/` holds every result and can be
deleted.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, testbench and mutants, four-state check, partition synthesis and placement with the floorplan check and scan shift simulation, early sign-off of both levels |
| `make place-lookup_partition` | partition synthesis, floorplan and placement |
| `make place-firefinch_dfa` | top synthesis, floorplan and placement with the partition's abstract |
| `make scan-shift-lookup_partition` | scan shift simulation through every partition chain |
| `make check-scan-clocks-firefinch_dfa` | no top chain mixes `clk` and `ctrl_clk` flops |
| `make final-lookup_partition` | partition clock tree, routing, fill, final report and GDS from its placement |
| `make abstract-lookup_partition` | the partition's LEF and Liberty for the top, one corner a session |
| `make signoff-lookup_partition` | `signoff` on the routed partition |
| `make eco-lookup_partition`, `make eco-firefinch_dfa` | timing ECO on a routed database (not used for any result) |
| `make clock-eco-lookup_partition` | port register clock ECO on the routed partition (not used for any result) |
| `make handoff-firefinch_dfa` | the top's views for chip integration (doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on each level and the project's own checks |

## Documents

- doc/specification.rst: the design, its floorplan, clocking and budgets
- doc/interface.rst: ports, registers, formats and ordering rules
- doc/integration.rst: what you need to place the block in a chip
- doc/design_review.rst: the faults found in the plan and what covers them
- doc/verification.rst: the testbench and what it checks
- doc/test_cases.rst: the model's test cases and their format
- doc/cell_list.rst: the approved cell list and its derivation
- doc/scan.rst: the scan chains and the shift simulation
- runs/: the run table and a record of each run that decided something
