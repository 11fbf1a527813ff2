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

**The partition of the current RTL is signed off; the top is not, on one
miss: clock slew at TT.** The clean `make signoff` of commit d965613
(runs/ninth_clean_signoff.rst) ran to the end for the first time with the
current flow, in about five hours: it rebuilt the partition byte for byte
as in release 1.1 (SIGNOFF PASS, 28 checks, every partition check passed)
and built the top from synthesis to GDS and hand-off views with 0 router
violations. The top's sign-off gave SIGNOFF FAIL: clock slew 122.9 ps at
TT against 60 ps on 92 of 10,245 register clock pins, because the clock
edits at global route (`flow/firefinch_dfa/grt_clock.tcl`) moved 33
ingress beat registers onto one leaf without checking its load; the other
checks passed every item (the three that failed did so only on pending rows
of the earlier misses, since removed), port skew at 53.6 ps against
55.6 ps, hold +3.4 ps at FF, and the final netlist's gate simulation
included. `make signoff` exited 2 on that verdict and on the top's scan
shift check, which lacked a model of the ICGx2 clock gate that the stage
now uses; commit 9858e7c adds it, and the check then passes on that layout.
`signoff/pending` lists the clock slew miss. The last signed-off top layout
is release 1.1's (the clean run of commit 2cc4c70).

`make signoff` runs place, route, final and hand-off at each level. The
top's clock edits (the ingress beat registers' clock gate sized, slow
leaves split, port registers moved nearer their clock's register mean,
strong drivers for slow partition input pins) are made once, on
global-route estimates, in the top's global route stage. The clock ECO
stage on the routed top (`make eco-firefinch_dfa`) is not part of `make
signoff`: it last ran in the clean run of commit e1a11fc, where its
detailed route was stopped unfinished (runs/seventh_clean_signoff.rst).

Release 1.1 is commit 6c536bc (tag `release-1.1`), an earlier RTL signed
off at both levels on the layouts of the clean run of commit 2cc4c70
(runs/fourth_clean_signoff.rst); release 1.0 is commit d3662ec (tag
`release-1.0`). doc/release.rst describes both. The picture above is
release 1.1's top.

The partition's figures below come from the clean run of commit e1a11fc,
the top's from the clean run of commit d965613, whose top sign-off failed,
unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,111 ps at SS 0.63 V 100 C, 5% OCV | +44.7 ps setup at SS, +197.3 ps at TT, +253.9 ps at FF (sign-off, extracted); estimates at SS and FF (SRAMs' typical-only views) | runs/seventh_clean_signoff.rst |
| core clock, top | 1,111 ps, as above | +33.7 ps setup at SS, +212.2 ps at TT, +291.0 ps at FF (sign-off); +33.7 ps at SS in flat timing; estimates at SS and FF (SRAMs' typical-only views) | runs/ninth_clean_signoff.rst |
| hold, 8 ps uncertainty, SS and FF | no negative slack | partition +3.7 ps at FF, +16.4 ps at SS (sign-off); top +3.4 ps at FF, +17.3 ps at SS, +20.1 ps at TT (sign-off); flat timing +3.4 ps at FF, +14.7 ps through the partitions' input pins; estimates at SS and FF (SRAMs' typical-only views) | runs/seventh_clean_signoff.rst, runs/ninth_clean_signoff.rst |
| control clock | 2,222 ps, synchronous to the core clock | timed with the top; every `clk` to `ctrl_clk` path meets setup and hold at SS, TT and FF | runs/ninth_clean_signoff.rst |
| scan shift clock | 10,000 ps | setup and hold pass in shift mode at every corner at both levels; shift simulated through all 30 chains of the routed top with its routed partitions (with the ICGx2 model of commit 9858e7c) | doc/scan.rst, runs/ninth_clean_signoff.rst |
| port skew | 55.6 ps at port registers | partition 43.7 ps; top 53.6 ps at SS (`u_ingress.beat_user[1]`) | runs/seventh_clean_signoff.rst, runs/ninth_clean_signoff.rst |
| clock pin slew | at most 60 ps at TT (sign-off's bar for ASAP7) | partition passes; top 122.9 ps on 92 of 10,245 register clock pins, **missed** (ingress beat leaves) | runs/ninth_clean_signoff.rst |
| throughput | at least 1,600 bytes per 1,000 cycles per partition | 1,665 (slowest partition over the six draws of the `workload` run, lengths in runs of 12 packets; sign-off's bench check in the partition's sign-off of the run of e1a11fc) | runs/seventh_clean_signoff.rst, doc/verification.rst |
| cell list | no cell outside the approved list | none outside at either routed level (`scripts/cell_report.py`), and the flow stops on one after every stage that can change cells | doc/cell_list.rst, runs/ninth_clean_signoff.rst |
| SLVT share | at most 25% of instances per level | 8.52% partition (run of e1a11fc); top 4.93% (`scripts/cell_report.py`) | runs/seventh_clean_signoff.rst, runs/ninth_clean_signoff.rst |
| outline | at most 23,100 um2 partition, 147,100 um2 top | 22,997 um2 (101.52 x 226.53 um), 146,384 um2 (541.08 x 270.54 um) | runs/signoff.csv |
| cells | top at most 88,000 | 60,851 placed cells (sign-off) | runs/ninth_clean_signoff.rst |
| pins | streams south in bit order, control, clocks and scan west | as specified, held by the floorplan stop checks | runs/firefinch_dfa_place.rst |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7, M8 and M9 straps | runs/ninth_clean_signoff.rst |
| static IR drop | 1% partition, 2% top | partition 0.75% (5.3 mV); top 1.64% (11.5 mV), fed at the plan's bumps; both estimates (SRAMs' typical-only views) | runs/seventh_clean_signoff.rst, runs/ninth_clean_signoff.rst |
| DRC, LVS | no error beyond a stock block's | pass at both levels; partition: sign-off's routing rules read 0 violations, and the router's own report lists 2 M4 spacing markers between two `g_compare[1]` bank data nets and obstructions at the north edge; top 0 router markers and 0 DRC violations | runs/eighth_clean_signoff.rst, runs/ninth_clean_signoff.rst |
| power | reported | partition 43.08 mW at the workload, most of it SRAMs (typical-only views, an estimate); top 208.3 mW at the workload, each partition counted at its own run's figure (estimate, as above) | runs/seventh_clean_signoff.rst, runs/ninth_clean_signoff.rst |
| state loop | a context issues again at most 4 cycles after its last issue | 4 cycles by construction | doc/specification.rst |

doc/integration.rst, doc/cell_list.rst and doc/release.rst quote release
1.1's layouts (the clean run of commit 2cc4c70) and its hand-off views.

## What is closed and what is open

Closed:

- the specification, interface, integration notes and design review in doc/;
- the reference model with its tests, and the throughput cycle model
  (1.686 bytes per cycle for the slowest partition, runs/cycle_model.rst);
- the RTL at full size (commit e71cc23), with the testbench's twelve runs
  passing on it, 969 of 969 lines and 383 of 384 branches covered, and at
  the top 27 of 30 mutants over all modules and 19 of 20 in control logic
  caught (sign-off's checks with the testbench of commit c9a921d), at the
  partition 30 of 30 and 17 of 20, one more proved equivalent (testbench of
  commit 309181a). Of the top's four survivors one is proved equivalent at
  the ports and two are proved equivalent while `test_mode` is low
  (doc/verification.rst). The `refill` run holds a refill under ingress
  writes until its context reaches the half being refilled, and catches the
  `context_file` refill flag mutant;
- bench checks at the ports for the interface's rules on table accesses
  cut by a core reset (OKAY with the whole effect, or SLVERR with none, for
  bucket, stash, root and mask writes and bucket reads), accesses withdrawn
  in a control reset before their handshake, a read and a write offered
  together, an oversize packet with a malformed `s_axis_tkeep`, and the
  lane that each packet goes to, ties included (doc/verification.rst);
- a reset sweep from a random register state, each reset at its minimum
  length in every cycle of eight kinds of AXI4-Lite access, holding every
  table access to "OKAY with the whole effect, or SLVERR with none", and
  exact checks of the lane occupancy and the `BYTES` counters;
- the cell list derivation, the per-level compliance and Vt report on both
  final layouts, and a flow stop on any unapproved cell after every stage
  that can change cells;
- the constraints of both levels in the functional and shift modes;
- the partition of the current RTL from synthesis to GDS by the clean
  `make signoff` of commit e1a11fc, byte for byte release 1.1's partition,
  SIGNOFF PASS (29 checks) with hold +3.7 ps at FF and 1,679 hold buffers,
  193 of them on scan shift paths (runs/seventh_clean_signoff.rst);
- for release 1.1's RTL, both levels from synthesis to GDS by one clean
  `make signoff` of commit 2cc4c70, each signed off: the partition SIGNOFF PASS (29 checks,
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

Open:

- the top's layout of the current RTL is not signed off (Status above, and
  `signoff/pending`); release 1.1 stays the signed-off layout, with the RTL
  before the current one;
- the clock edits at global route move port registers to the leaf nearest
  the mean without checking its load, and their report after the edits
  read the slowest leaves far below the routed figure; the top's sign-off misses
  clock slew at TT (122.9 ps against 60 ps) for it
  (runs/ninth_clean_signoff.rst); no top layout of the current RTL is
  signed off, and no `make signoff` of commit 9858e7c or later has run;
- the flow's own final report of the top of d965613 reads hold -5.0 ps at
  FF on nine `scan_en` paths into `u_match_merge`, where sign-off and flat
  timing read +3.4 ps; the difference was not examined
  (runs/ninth_clean_signoff.rst);
- the top's clock tree still balances each SRAM against the mean of all
  registers, not against the registers that write it; the match FIFO's
  hold is held by a global-route margin sized from one run's estimate
  errors (runs/sram_hold_estimates.rst);
- hold out of the partitions reads 22.2 ps (FF) to 40.3 ps (SS) better on
  the partition views than in flat timing on the top of the clean run of
  commit 2cc4c70 (19.9 and 32.9 ps in the run of e71cc23): the views'
  clock-to-output tables rise 2.6 ps per fF of load, as if the load sat at
  the output buffer, against 0.8 ps per fF in the layout, and one table
  serves setup and hold (runs/partition_views.rst); global route keeps
  30 ps on every path out of a partition, and flat timing passes there;
- the partition's hold at FF is +3.7 ps, on an input path (`cfg_addr[8]`)
  timed against the partition's own input delay, below the 4 to 6 ps that
  flat timing has read worse than a block alone; its worst
  register-to-register hold is +9.6 ps;
- `make signoff` runs no ECO stage. The top's clock ECO stage
  (`make eco-firefinch_dfa`, `flow/firefinch_dfa/eco_clock.tcl` through
  `flow/common/eco.tcl`) last ran at commit e1a11fc, where its incremental
  detailed route took the whole routed top through the router again and
  was stopped unfinished (runs/seventh_clean_signoff.rst); its hold repair
  skips SRAM pins.
  The partition's ECO stages are not part of `make signoff` and serve no
  result of the current layouts: `make eco-check-lookup_partition` and
  `make eco-hold-lookup_partition` last ran at commit 808d397, on a copy of
  an earlier partition (runs/lookup_partition_eco.rst); `make
  clock-eco-lookup_partition` last ran at commit 109d691, on the layout of
  commit 06cdbc6, where its incremental route did not converge
  (runs/lookup_partition_eco.rst); and `make
  eco-lookup_partition` (the stage with timing repair) has no run record;
- surviving mutants at the top: the control reset synchroniser (visible at
  the ports, which the specification allows), the `fill_req_word` load and
  the `dispatcher` wake flag (both proved equivalent only while `test_mode`
  is low), and the `match_merge` count (proved); three in the partition,
  which change the order of refill requests (the interface gives none;
  throughput measured on release 1.1's RTL);
- the `refill` run's hold of the target's refill is exact for seed 1 and
  this RTL only (the mutant is caught for burst delays of 642 to 651
  cycles), and the run does not measure the hold itself;
- the twelve runs take 113 s of simulation together (sign-off's bench
  check of the top, `--only bench --record`, on commit e1a11fc; the
  workload run 60 s of it),
  over the 40 s at which sign-off notes that gate simulation and mutants
  slow down.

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
| `make eco-firefinch_dfa` | the top's clock ECO stage and timing repair on its routed database (not part of `make signoff`; last ran at commit e1a11fc, unfinished) |
| `make eco-lookup_partition` | timing ECO on the routed partition (not part of `make signoff`, used for no result) |
| `make clock-eco-lookup_partition` | port register clock ECO on the routed partition (not part of `make signoff`, used for no result; last ran at commit 109d691) |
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
