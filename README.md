# firefinch-dfa

firefinch-dfa is the deep-packet-inspection scan block of a network security
processor: a hash-addressed sparse DFA engine on ASAP7 at 900 MHz, built
under a yield-restricted cell list. Payload enters on a 256-bit AXI4-Stream,
waits in a 16 KB packet buffer and is scanned byte by byte by four hardened
lookup partitions, each with two lanes of 12 contexts that walk a DFA held in
a two-way cuckoo hash table. Every accepting transition leaves as a 64-bit
record on a second AXI4-Stream. Software loads the table over AXI4-Lite.

![routed top level, clean make signoff of commit 2cc4c70](runs/firefinch_dfa_routed_small.png)

## Status

**Both levels are signed off on the layouts of the clean run of commit
2cc4c70.** `make signoff` ran from a clean checkout of commit 2cc4c70 and
rebuilt both levels from the RTL to GDS (runs/fourth_clean_signoff.rst): the
partition gave SIGNOFF PASS with 29 checks passed and the top SIGNOFF PASS
with 31, every project check passed, and `make signoff` exited 0.
`signoff run --release` then passed at both levels on the same layouts. The
pending list holds no row. A second clean `make signoff`, of commit 72c2eb0
(release 1.1's content, with the empty pending list), rebuilt both layouts
byte for byte, gave SIGNOFF PASS at both levels with every project check
passing and exited 0; `signoff run --release` passed at both levels on its
layouts (runs/fifth_clean_signoff.rst).

Release 1.1 is commit 6c536bc (tag `release-1.1`), made from the layouts of the clean run
of commit 2cc4c70; the commits between 2cc4c70 and it change only records,
documents and the pending list (doc/release.rst). Release 1.0 is commit
d3662ec (tag `release-1.0`), made from the layouts of the clean run of
commit af31f8c (runs/third_clean_signoff.rst). The commits between the two
runs change the partition views (derated setup and hold tables over the input transition),
the top's hand-off models, the scan reorder (chain ends matched to their
ports' wires, an old tail cut only where its buffers serve it alone) and
global route's hold margin on paths into the partitions (55 ps); the RTL and
the constraints are release 1.0's (runs/partition_views.rst,
runs/views_top_build.rst). Against release 1.0's layouts this run gained
19.5 ps of setup at the top (+36.6 against +17.1 ps at SS) and 3.6 ps of
hold at FF (+6.5 against +2.9 ps), brought port skew at the top from 45.3 to
25.7 ps, and the partition port comparison, which failed there (10.6 ps
against 6), passes (5.3 ps at SS, 1.6 ps at FF). The partition's hold at FF
fell from +6.5 to +3.7 ps, on an input path timed against its own input
delay.

The RTL is complete at full size and frozen (commit 3a549d4): four
`lookup_partition` instances, the `firefinch_dfa` top and all 39 SRAMs.

The figures below come from the clean run of commit 2cc4c70 unless a row
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,111 ps at SS 0.63 V 100 C, 5% OCV | +44.7 ps setup at SS, +197.3 ps at TT, +253.9 ps at FF (sign-off, extracted); estimates at SS and FF (SRAMs' typical-only views) | runs/fourth_clean_signoff.rst |
| core clock, top | 1,111 ps, as above | +36.6 ps setup at SS, +221.7 ps at TT, +293.1 ps at FF (sign-off); +36.6 ps at SS in flat timing; estimates at SS and FF (SRAMs' typical-only views) | runs/fourth_clean_signoff.rst |
| hold, 8 ps uncertainty, SS and FF | no negative slack | partition +3.7 ps at FF, +16.4 ps at SS (sign-off); top +6.5 ps at FF, +11.8 ps at SS, +17.7 ps at TT (sign-off); flat timing +6.5 ps at FF, +24.6 ps through the partitions' input pins; estimates at SS and FF (SRAMs' typical-only views) | runs/fourth_clean_signoff.rst |
| control clock | 2,222 ps, synchronous to the core clock | timed with the top; every `clk` to `ctrl_clk` path meets setup and hold at SS and FF | runs/fourth_clean_signoff.rst |
| scan shift clock | 10,000 ps | setup and hold pass in shift mode at every corner at both levels; shift simulated through all 30 chains of the routed top with its routed partitions | doc/scan.rst, runs/fourth_clean_signoff.rst |
| port skew | 55.6 ps at port registers | partition 43.7 ps; top 25.7 ps | runs/fourth_clean_signoff.rst |
| throughput | at least 1,600 bytes per 1,000 cycles per partition | 1,745 (slowest partition, bench `workload`) | doc/verification.rst, runs/fourth_clean_signoff.rst |
| cell list | no cell outside the approved list | none outside at either routed level (`scripts/cell_report.py`), and the flow stops on one after every stage that can change cells | doc/cell_list.rst, runs/fourth_clean_signoff.rst |
| SLVT share | at most 25% of instances per level | 8.52% partition, 4.30% top (`scripts/cell_report.py`) | runs/fourth_clean_signoff.rst |
| outline | at most 23,100 um2 partition, 147,100 um2 top | 22,997 um2 (101.52 x 226.53 um), 146,384 um2 (541.08 x 270.54 um) | runs/signoff.csv |
| cells | top at most 88,000 | 60,333 placed cells, 41,149 of them logic (sign-off) | runs/fourth_clean_signoff.rst |
| pins | streams south in bit order, control, clocks and scan west | as specified, held by the floorplan stop checks | runs/firefinch_dfa_place.rst |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7, M8 and M9 straps | runs/ |
| static IR drop | 1% partition, 2% top | partition 0.75% (5.3 mV); top 1.63% (11.4 mV) on VDD and VSS, fed at the plan's bumps; both estimates (SRAMs' typical-only views) | runs/fourth_clean_signoff.rst |
| DRC, LVS | no error beyond a stock block's | pass at both levels; no router marker at either level | runs/fourth_clean_signoff.rst |
| power | reported | partition 42.84 mW at the workload, most of it SRAMs (typical-only views, an estimate); top 207.5 mW at the workload, each partition counted at its own run's figure (estimate, as above) | runs/fourth_clean_signoff.rst |
| state loop | a context issues again at most 4 cycles after its last issue | 4 cycles by construction | doc/specification.rst |

The partition's and the top's figures come from the clean `make signoff` run
of commit 2cc4c70 (runs/fourth_clean_signoff.rst), the throughput from the
bench in that run's sign-off; the clean run of commit 72c2eb0 read the same
figures (runs/fifth_clean_signoff.rst). Commits after 2cc4c70 change only records and
documents. doc/integration.rst, doc/cell_list.rst, doc/verification.rst
and doc/release.rst quote the same run and its hand-off views.

## What is closed and what is open

Closed:

- the specification, interface, integration notes and design review in doc/;
- the reference model with its tests, and the throughput cycle model
  (1.686 bytes per cycle for the slowest partition, runs/cycle_model.rst);
- the RTL at full size, with the testbench's twelve runs passing, 100% of
  lines covered, and at the top 27 of 30 mutants over all modules and 19 of
  20 in control logic caught, at the partition 30 of 30 and 16 of 20. Of the
  top's four survivors one is proved equivalent at the ports and two are
  proved equivalent while `test_mode` is low (doc/verification.rst). The
  `refill` run holds a refill under ingress writes until its context reaches
  the half being refilled, and catches the `context_file` refill flag
  mutant;
- a reset sweep from a random register state, each reset at its minimum
  length in every cycle of four AXI4-Lite accesses, and exact checks of the
  lane occupancy and the `BYTES` counters;
- the cell list derivation, the per-level compliance and Vt report on both
  final layouts, and a flow stop on any unapproved cell after every stage
  that can change cells;
- the constraints of both levels in the functional and shift modes;
- both levels from synthesis to GDS by one clean `make signoff` of commit
  2cc4c70, each signed off: the partition SIGNOFF PASS (29 checks,
  and SIGNOFF PASS with `--release`), hold +3.7 ps at FF and 1,679 hold buffers, 193 of them on
  scan shift paths; the top SIGNOFF PASS (31 checks, and SIGNOFF PASS with `--release`), hold
  +6.5 ps at FF and 9,253 hold buffers, 1,152 of them on scan shift paths
  (runs/fourth_clean_signoff.rst). Release 1.0's layouts, from the clean run
  of commit af31f8c, were signed off the same way
  (runs/third_clean_signoff.rst);
- hold into the partitions at FF after routing: the second top build on the
  new views had missed by 2.9 ps in flat timing; with global route keeping
  55 ps on those paths (commit 371fbd5) the clean run of 2cc4c70 reads
  +24.6 ps there in flat timing and +23.0 ps on the views;
- the ECO stage (`flow/common/eco.tcl`): 20 planted hold buffers on a routed
  partition routed with no marker and passed sign-off's layout and timing
  checks, with hold at FF +0.5 to +7.1 ps (runs/lookup_partition_eco.rst);
- the hand-off views (`make handoff`) and their checks against the layout
  (`make check-views-firefinch_dfa`): every check passes on the clean run of
  commit 2cc4c70, the timing of both models against their layouts included,
  and each damaged view fails its check (runs/partition_views.rst);
- the project's own checks, each seen to fail once on a bad input: the
  four-state check (`scripts/xcheck.py`), scan shift (`scripts/scan_shift.py`),
  the partition floorplan check (`scripts/check_floorplan.py`), the scan clock
  check (`scripts/check_scan_clocks.tcl`), flat timing
  (`scripts/flat_timing.tcl`), the partition port comparison
  (`scripts/compare_port_hold.py`), the cell report (`scripts/cell_report.py`)
  and the view checks (`scripts/check_views.py`). On the clean run of commit
  2cc4c70 every one passes, flat timing in every mode and corner and the
  partition port comparison within 5.3 ps (SS) and 1.6 ps (FF) of flat
  timing against a tolerance of 6 ps.

Open (none is a sign-off item; signoff/pending is empty):

- the top's clock tree still balances each SRAM against the mean of all
  registers, not against the registers that write it; the match FIFO's
  hold is held by a global-route margin sized from one run's estimate
  errors (runs/sram_hold_estimates.rst);
- hold out of the partitions reads 22.2 ps (FF) to 40.3 ps (SS) better on
  the partition views than in flat timing on the top of the clean run of
  commit 2cc4c70: the views' clock-to-output tables rise 2.6 ps per fF of
  load, as if the load sat at the output buffer, against 0.8 ps per fF in the
  layout, and one table serves setup and hold (runs/partition_views.rst,
  runs/fourth_clean_signoff.rst); global route keeps 30 ps on every path out
  of a partition, and flat timing passes there;
- the partition's hold at FF is +3.7 ps, on an input path (`cfg_addr[8]`)
  timed against the partition's own input delay, below the 4 to 6 ps that
  flat timing has read worse than a block alone; its worst
  register-to-register hold is +9.6 ps, and at the top flat timing reads
  +24.6 ps through the partitions' input pins;
- no ECO is part of `make signoff`, and none was needed in the clean runs of
  commits af31f8c and 2cc4c70. An ECO of the top takes its whole routed
  database through the router again; its hold step also skips SRAM pins
  today;
- a core reset that cuts a bucket write 1 to 5 cycles after its request
  answers SLVERR while the bucket takes the new entries, against the
  interface's rule that an error response has no effect; the bench accepts
  it, and doc/verification.rst lists it as a known miss;
- surviving mutants at the top: the control reset synchroniser (visible at
  the ports, which the specification allows), the `fill_req_word` load and
  the `dispatcher` wake flag (both proved equivalent only while `test_mode`
  is low), and the `match_merge` count (proved); four in the partition:
  three that change the order of refill requests (the interface gives none;
  throughput measured) and the `table_write` mask load, whose argument of
  equivalence was wrong: a scratch bench showed it at the ports where a core
  reset cuts a mask write in the bridge's issue cycle, one cycle before the
  known miss's window below, which the bench accepts (doc/verification.rst);
- a core reset that cuts a hash mask write 1 to 5 cycles after its request
  answers SLVERR while the mask takes the new value, as for bucket writes
  (seen in the scratch bench only; the reset sweep has no mask write);
- the bench's time depends on the host's load: sign-off's RTL simulation
  read 31.6 s at the top and 26.6 s at the partition in the clean run of
  commit 2cc4c70, but 40.6 s and 41.6 s in that of af31f8c and up to 46 s on
  busier hosts, against its 40 s budget.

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
| `make abstract-lookup_partition` | the partition's LEF and Liberty for the top, one corner a session, with setup and hold as derated tables over the input transition |
| `make signoff-lookup_partition` | `signoff` on the routed partition |
| `make eco-check-lookup_partition`, `make eco-hold-lookup_partition` | the ECO stage on the routed partition, unchanged or with planted hold buffers (run on a copy of an earlier partition, runs/lookup_partition_eco.rst) |
| `make eco-lookup_partition`, `make eco-firefinch_dfa` | timing ECO on a routed database (not used for any result) |
| `make clock-eco-lookup_partition` | port register clock ECO on the routed partition (not used for any result) |
| `make handoff` | the views of both levels for chip integration and their checks (doc/integration.rst) |
| `make hold-buffers-firefinch_dfa` | hold buffers of the routed top, and those on scan shift paths |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on each level and the project's own checks |

## Documents

- doc/specification.rst: the design, its floorplan, clocking and budgets
- doc/interface.rst: ports, registers, formats and ordering rules
- doc/integration.rst: what you need to place the block in a chip
- doc/design_review.rst: the faults found in the plan and what covers them
- doc/verification.rst: the testbench and what it checks
- doc/release.rst: releases 1.1 and 1.0, what each contains and leaves open
- doc/test_cases.rst: the model's test cases and their format
- doc/cell_list.rst: the approved cell list and its derivation
- doc/scan.rst: the scan chains and the shift simulation
- runs/: the run table and a record of each run that decided something
