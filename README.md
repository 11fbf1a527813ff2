# firefinch-dfa

firefinch-dfa is the deep-packet-inspection scan block of a network security
processor: a hash-addressed sparse DFA engine on ASAP7 at 900 MHz, built
under a yield-restricted cell list. Payload enters on a 256-bit AXI4-Stream,
waits in a 16 KB packet buffer and is scanned byte by byte by four hardened
lookup partitions, each with two lanes of 12 contexts that walk a DFA held in
a two-way cuckoo hash table. Every accepting transition leaves as a 64-bit
record on a second AXI4-Stream. Software loads the table over AXI4-Lite.

![routed top level, clean make signoff of commit af31f8c](runs/firefinch_dfa_routed_small.png)

## Status

**Both levels are signed off on the layouts of release 1.0.** The latest
clean `make signoff` ran from a checkout of commit af31f8c and rebuilt both
levels from the RTL to GDS (runs/third_clean_signoff.rst): the partition
gave SIGNOFF PASS with 29 checks passed and the top SIGNOFF PASS with 31, and
`signoff run --release` passed at both levels on the same layouts. Release
1.0 is commit d3662ec (tag `release-1.0`), made from these layouts
(doc/release.rst). In that run one project check failed, the partition port
comparison: the partition views read hold into the partitions 10.6 ps below
flat timing at SS, against a tolerance of 6 ps.

Since then (runs/partition_views.rst, runs/views_top_build.rst):

- the partition views carry each input's setup and hold as a table over the
  input transition, with the partition's derates, and take the clock pin at
  the top tree's transition (commit 5ddb464). On af31f8c's top the views now
  read hold into the partitions 5.0 ps below flat timing at SS and 2.1 ps at
  FF, and the comparison passes; the old views were between 10.7 ps above
  and 22.2 ps below on the 40 worst pins;
- the top's hand-off models are written the same way (commit 1e61b50); the
  old ones read hold at the top's inputs up to 68 ps too well at SS;
- a top built on the new views showed that the scan reorder could end a
  chain 500 um from its port's wire (-44.6 ps of setup at SS at global
  route); the reorder now matches the chains' ends to their ports' wires
  (commit b054258), and the same build then read +50.1 ps at global route;
- that second build routed with no marker, and on it flat timing read setup
  +21.7 ps at SS and the partition port comparison passed (views 2.0 ps below
  flat timing at FF, 4.3 ps at SS), but sign-off failed it: the reorder had
  moved a buffer shared by a chain's old tail and its functional loads, so
  equivalence, the RTL check and gate-level simulation failed on one bit of
  the configuration bridge, and hold missed by 2.9 ps at FF in flat timing
  (4.9 ps on the views) on a path into partition 2. The reorder now cuts
  only where the port's buffers serve it alone and stops the flow if any
  functional load moves (commit 5a4de04, seen to stop on that placement with
  the old cut), and global route keeps 55 ps of hold on paths into the
  partitions, since it puts the top's registers about 42 ps late against the
  partitions' clock pins at FF (commit 371fbd5).

No clean `make signoff` has run on these commits yet. The RTL is complete at
full size and frozen (commit 3a549d4): four `lookup_partition` instances, the
`firefinch_dfa` top and all 39 SRAMs.

The figures below come from the clean run of commit af31f8c unless a row
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,111 ps at SS 0.63 V 100 C, 5% OCV | +29.0 ps setup (sign-off, extracted) | runs/third_clean_signoff.rst |
| core clock, top | 1,111 ps, as above | +17.1 ps setup at SS, +221.0 ps at TT, +303.4 ps at FF (sign-off); +26.1 ps at SS in flat timing | runs/third_clean_signoff.rst |
| hold, 8 ps uncertainty, SS and FF | no negative slack | partition +6.5 ps at FF (sign-off, worst corner); top +2.9 ps at FF, +25.6 ps at SS, +18.0 ps at TT (sign-off); flat timing +5.8 ps at FF | runs/third_clean_signoff.rst |
| control clock | 2,222 ps, synchronous to the core clock | timed with the top; every `clk` to `ctrl_clk` path meets setup and hold at SS and FF | runs/third_clean_signoff.rst |
| scan shift clock | 10,000 ps | setup and hold pass in shift mode at every corner at both levels; shift simulated through all 30 chains of the routed top with its routed partitions | doc/scan.rst, runs/third_clean_signoff.rst |
| port skew | 55.6 ps at port registers | partition 46.0 ps; top 45.3 ps | runs/third_clean_signoff.rst |
| throughput | at least 1,600 bytes per 1,000 cycles per partition | 1,745 (slowest partition, bench `workload`) | doc/verification.rst |
| cell list | no cell outside the approved list | none outside at either routed level (`scripts/cell_report.py`), and the flow stops on one after every stage that can change cells | doc/cell_list.rst |
| SLVT share | at most 25% of instances per level | 8.52% partition, 4.14% top (`scripts/cell_report.py`) | runs/third_clean_signoff.rst |
| outline | at most 23,100 um2 partition, 147,100 um2 top | 22,997 um2 (101.52 x 226.53 um), 146,384 um2 (541.08 x 270.54 um) | runs/signoff.csv |
| cells | top at most 88,000 | 60,634 placed cells, 41,149 of them logic (sign-off) | runs/third_clean_signoff.rst |
| pins | streams south in bit order, control, clocks and scan west | as specified, held by the floorplan stop checks | runs/firefinch_dfa_place.rst |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7, M8 and M9 straps | runs/ |
| static IR drop | 1% partition, 2% top | partition 0.75%; top 1.63% (11.4 mV) on VDD and VSS, fed at the plan's bumps | runs/third_clean_signoff.rst |
| DRC, LVS | no error beyond a stock block's | pass at both levels; no router marker at either level | runs/third_clean_signoff.rst |
| power | reported | partition 42.85 mW at the workload, most of it SRAMs (typical-only views, an estimate); top 207.5 mW at the workload (estimate, as above) | runs/third_clean_signoff.rst |
| state loop | a context issues again at most 4 cycles after its last issue | 4 cycles by construction | doc/specification.rst |

The partition's and the top's figures come from the clean `make signoff` run
of commit af31f8c (runs/third_clean_signoff.rst), the throughput from the
bench in that run's sign-off. Commits after af31f8c change the flat timing
script (runs/flat_shift_gates.rst), the partition views and the top's
hand-off models (runs/partition_views.rst), the scan reorder
(runs/views_top_build.rst), records and documents; none changes the RTL or
the constraints. The table's figures are those of the release 1.0 layouts,
not of a build of the current commit.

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
  af31f8c, each signed off: the partition SIGNOFF PASS (29 checks, and
  SIGNOFF PASS with `--release`), hold +6.5 ps at FF and 1,681 hold buffers;
  the top SIGNOFF PASS (31 checks, and SIGNOFF PASS with `--release`), hold +2.9 ps at
  FF and 9,228 hold buffers, 1,244 of them on scan shift paths
  (runs/third_clean_signoff.rst);
- the ECO stage (`flow/common/eco.tcl`): 20 planted hold buffers on a routed
  partition routed with no marker and passed sign-off's layout and timing
  checks, with hold at FF +0.5 to +7.1 ps (runs/lookup_partition_eco.rst);
- the hand-off views (`make handoff`) and their checks against the layout
  (`make check-views-firefinch_dfa`): every check passes on the clean run's
  top, the clock to output of `m_axis_tvalid` included, now that the port
  buffers stand beside their pins; the models written by commit 1e61b50 from
  that run's layouts pass every view check too, and each damaged view fails
  its check (runs/partition_views.rst);
- the project's own checks, each seen to fail once on a bad input: the
  four-state check (`scripts/xcheck.py`), scan shift (`scripts/scan_shift.py`),
  the partition floorplan check (`scripts/check_floorplan.py`), the scan clock
  check (`scripts/check_scan_clocks.tcl`), flat timing
  (`scripts/flat_timing.tcl`), the partition port comparison
  (`scripts/compare_port_hold.py`), the cell report (`scripts/cell_report.py`)
  and the view checks (`scripts/check_views.py`, which now times a view with
  derated check tables the way it was written). On the clean run of commit
  af31f8c all pass but the partition port comparison, which passes on that
  layout with the views of commit 5ddb464. Flat timing in the
  shift mode timed no register behind a clock gate until commit 70071c0
  (sta 3.1.0 drops a gate's clock arc when its test enable is held at 1,
  runs/flat_shift_gates.rst); the fixed script, run by hand on that layout,
  passes every mode and corner.

Open (signoff/pending lists each with its figure):

- no clean `make signoff` has run on the commits after af31f8c, which change
  the partition views, the top's hand-off models, the scan reorder and the
  hold margin into the partitions, and no routed build has the reorder's
  fixed cut yet (shown at the clock tree stage only); the
  release 1.0 record is the clean run of af31f8c, in which the partition
  port comparison failed (10.6 ps against 6). The comparison passes with the
  new views on that layout (5.0 ps at SS, 2.1 ps at FF) and on the second
  top build on the new views (4.3 and 2.0 ps);
- hold into the partitions at FF after routing: the second top build on the
  new views missed by 2.9 ps in flat timing, since global route estimates the
  top's registers 41 to 44 ps late against the partitions' clock pins at FF;
  the 55 ps margin that global route now keeps there has been judged at
  global route only (runs/views_top_build.rst, signoff/pending);
- the top's clock tree still balances each SRAM against the mean of all
  registers, not against the registers that write it; the match FIFO's
  hold is held by a global-route margin sized from one run's estimate
  errors (runs/sram_hold_estimates.rst);
- hold out of the partitions reads 17.8 ps (FF) to 35.2 ps (SS) better on
  the partition views than in flat timing on af31f8c's top: the views'
  clock-to-output tables rise 2.6 ps per fF of load, as if the load sat at
  the output buffer, against 0.8 ps per fF in the layout, and one table serves
  setup and hold (runs/partition_views.rst); global route keeps 30 ps on every
  path out of a partition, and flat timing passes there;
- no ECO is part of `make signoff`, and none was needed in the clean run of
  commit af31f8c. An ECO of the top takes its whole routed database through
  the router again; its hold step also skips SRAM pins today;
- a core reset that cuts a bucket write 1 to 5 cycles after its request
  answers SLVERR while the bucket takes the new entries, against the
  interface's rule that an error response has no effect; the bench accepts
  it, and doc/verification.rst lists it as a known miss;
- surviving mutants at the top: the control reset synchroniser (visible at
  the ports, which the specification allows), the `fill_req_word` load and
  the `dispatcher` wake flag (both proved equivalent only while `test_mode`
  is low), and the `match_merge` count (proved); four in the partition,
  argued or measured in doc/verification.rst;
- the bench's twelve runs took 34.5 s of CPU together on a loaded host, and
  sign-off read 38.7 to 46 s on busier hosts against its 40 s budget (40.6 s
  in the top's sign-off and 41.6 s in the partition's in the clean run of
  commit af31f8c).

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
- doc/release.rst: release 1.0, what it contains and what it leaves open
- doc/test_cases.rst: the model's test cases and their format
- doc/cell_list.rst: the approved cell list and its derivation
- doc/scan.rst: the scan chains and the shift simulation
- runs/: the run table and a record of each run that decided something
