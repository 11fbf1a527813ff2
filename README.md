# firefinch-dfa

firefinch-dfa is the deep-packet-inspection scan block of a network security
processor: a hash-addressed sparse DFA engine on ASAP7 at 900 MHz, built
under a yield-restricted cell list. Payload enters on a 256-bit AXI4-Stream,
waits in a 16 KB packet buffer and is scanned byte by byte by four hardened
lookup partitions, each with two lanes of 12 contexts that walk a DFA held in
a two-way cuckoo hash table. Every accepting transition leaves as a 64-bit
record on a second AXI4-Stream. Software loads the table over AXI4-Lite.

![routed top level, sixth build](runs/firefinch_dfa_routed_small.png)

## Status

**Both levels pass sign-off on their latest layouts, and the block is not yet
signed off as a whole:** those layouts were built stage by stage, not by one
`make signoff` from a clean checkout, one project check is open, and release
1.0 is not made. The RTL is complete at full size and frozen (commit
3a549d4): four `lookup_partition` instances, the `firefinch_dfa` top and all
39 SRAMs. Both levels are routed to GDS.

`lookup_partition`, rebuilt from synthesis on the flow of commit 6ef547f,
gave SIGNOFF PASS with 28 checks passed (`--record`), and its floorplan
check, scan shift, damaged scan copies and cell report passed. Sign-off ran
again on the same layout with the configuration of commit e29ac28 and gave
SIGNOFF PASS with 29 checks passed, `record` among them.

The top's sixth build took the fifth build's placement and ran the clock
tree, routing and final steps on the flow of commit 808d397 with the setup
margin of commit ccd41f2 (50 ps), on the partition's views. The flow of
ccd41f2 also repairs the floorplan to that margin, so a rebuild from
synthesis will not repeat this placement exactly. The sixth build's sign-off gave
**SIGNOFF PASS, 31 checks passed** (`record` among them, against the figures
that a first run wrote with `--record`; that first run failed only because
the pending row for setup had nothing left under it). Flat timing of the top
with its routed partitions passes in both modes at SS and FF, and the
partition port comparison, the cell report, scan shift through all 30
chains, the scan clock check and the four-state check pass. The view checks
pass but for one arc: the top's timing view reads `m_axis_tvalid`'s clock to
output 7.5 to 16.9 ps earlier than `sta` on the same layout (tolerance 5 ps),
with its port buffer 29 um from the pin. That is the one row in
signoff/pending. Since commit 8b6e9c0 the flow places every port buffer
beside its pin; a trial of it met setup by 50.0 ps at global route with no
overflow, and no build has yet routed it in detail.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,111 ps at SS 0.63 V 100 C, 5% OCV | +29.0 ps setup (sign-off, extracted) | runs/lookup_partition_signoff.rst |
| core clock, top | 1,111 ps, as above | +15.6 ps setup at SS, +176.8 ps at TT, +231.8 ps at FF (sign-off); +15.6 ps at SS in flat timing | runs/closure_classes.rst |
| hold, 8 ps uncertainty, SS and FF | no negative slack | partition +6.5 ps at FF (sign-off, worst corner); top +10.0 ps at FF, +19.2 ps at SS, +18.3 ps at TT (sign-off); flat timing +10.0 ps at FF, +19.2 ps at SS | runs/closure_classes.rst |
| control clock | 2,222 ps, synchronous to the core clock | timed with the top, within the figures above | runs/closure_classes.rst |
| scan shift clock | 10,000 ps | shift mode passes at every corner at both levels and in flat timing; shift simulated through all 30 chains of the routed top with its routed partitions | doc/scan.rst |
| port skew | 55.6 ps at port registers | partition 46.0 ps; top 45.9 ps | runs/closure_classes.rst |
| throughput | at least 1,600 bytes per 1,000 cycles per partition | 1,745 (slowest partition, bench `workload`) | doc/verification.rst |
| cell list | no cell outside the approved list | none outside at either routed level (`scripts/cell_report.py`), and the flow stops on one after every stage that can change cells | doc/cell_list.rst |
| SLVT share | at most 25% of instances per level | 8.52% partition, 4.25% top, both routed | doc/cell_list.rst |
| outline | at most 23,100 um2 partition, 147,100 um2 top | 22,997 um2 (101.52 x 226.53 um), 146,384 um2 (541.08 x 270.54 um) | runs/signoff.csv |
| cells | top at most 88,000 | 60,931 placed cells, 41,149 of them logic (sign-off) | runs/signoff.csv |
| pins | streams south in bit order, control, clocks and scan west | as specified, held by the floorplan stop checks | runs/firefinch_dfa_place.rst |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7, M8 and M9 straps | runs/ |
| static IR drop | 1% partition, 2% top | partition 0.75%; top 1.63% (11.4 mV) on VDD and VSS, fed at the plan's bumps | runs/ |
| DRC, LVS | no error beyond a stock block's | pass at both levels; no router marker at either level | runs/closure_classes.rst |
| power | reported | partition 42.85 mW at the workload, most of it SRAMs (typical-only views, an estimate); top 207.2 mW at the workload (estimate, as above) | runs/ |
| state loop | a context issues again at most 4 cycles after its last issue | 4 cycles by construction | doc/specification.rst |

The partition's figures come from its sign-off with `--record` on the
rebuild of commit 6ef547f (runs/lookup_partition_signoff.rst), the top's from
the sign-off of its sixth build on commit ccd41f2 (runs/closure_classes.rst),
the bench figures from the same sign-off runs. None of these builds came from
a single `make signoff` of a clean checkout: the partition and the top were
rebuilt stage by stage in one work area, each stage once, on the commits
named.

## What is closed and what is open

Closed:

- the specification, interface, integration notes and design review in doc/;
- the reference model with its tests, and the throughput cycle model
  (1.686 bytes per cycle for the slowest partition, runs/cycle_model.rst);
- the RTL at full size, with the testbench's eleven runs passing, 100% of
  lines covered, and at the top 26 of 30 mutants over all modules and 19 of
  20 in control logic caught (one survivor proved equivalent at the ports,
  one proved equivalent while `test_mode` is low), at the partition 30 of 30
  and 16 of 20 (doc/verification.rst);
- a reset sweep from a random register state, each reset at its minimum
  length in every cycle of four AXI4-Lite accesses, and exact checks of the
  lane occupancy and the `BYTES` counters;
- the cell list derivation, the per-level compliance and Vt report on both
  final layouts, and a flow stop on any unapproved cell after every stage
  that can change cells;
- the constraints of both levels in the functional and shift modes;
- the partition from synthesis to GDS, signed off (SIGNOFF PASS, 28 checks),
  with hold +6.5 ps at FF and 1,681 hold buffers (4,282 before the chains were
  reordered along the clock tree);
- the top from synthesis to GDS on its designed floorplan, signed off on its
  sixth build (SIGNOFF PASS, 31 checks): setup repaired to 50 ps at the tree
  and global route, where the fifth build's 15 ps left -31.1 ps at sign-off;
  scan chains reordered along the built tree (10,119 hold buffers, 1,158 of
  them on shift paths, against 19,936 and 12,808 in the fourth build); the
  match stream's port register in the strip below its pins (port skew
  45.9 ps); partition blockages that keep the router's landings clear (no
  router marker); buffers sized up on the nets that cross a partition (no
  slew miss);
- the ECO stage (`flow/common/eco.tcl`): 20 planted hold buffers on a routed
  partition routed with no marker and passed sign-off's layout and timing
  checks, with hold at FF +0.5 to +7.1 ps (runs/lookup_partition_eco.rst);
- the hand-off views (`make handoff`) and their checks against the layout
  (`make check-views-firefinch_dfa`): files, LEF, GDS, Liberty pins and arcs,
  SPEF and SDC pass, and the partition's timing views agree with `sta` within
  5 ps at every corner;
- the project's own checks, each seen to fail once on a bad input: the
  four-state check (`scripts/xcheck.py`), scan shift (`scripts/scan_shift.py`),
  the partition floorplan check (`scripts/check_floorplan.py`), the scan clock
  check (`scripts/check_scan_clocks.tcl`), flat timing
  (`scripts/flat_timing.tcl`), the partition port comparison
  (`scripts/compare_port_hold.py`), the cell report (`scripts/cell_report.py`)
  and the view checks (`scripts/check_views.py`). All pass on the final
  layouts but the view check named below.

Open (signoff/pending lists the project check with its figure):

- the top's timing view gives `m_axis_tvalid` a clock to output 7.5 to
  16.9 ps earlier than `sta` on the same layout (tolerance 5 ps). Its port
  buffer stands 29 um from the pin, and the view's tables rise only 4 ps for
  the load where `sta` rises 17 ps. The flow now puts every port buffer
  beside its pin after global placement (a placement trial left none more
  than 14 um away, against 140 um before, and met setup and hold at global
  route), which no build has yet routed in detail;
- hold out of the partitions reads 13 to 24 ps better on the partition views
  than in flat timing (the views put 12 to 20 fF on their output pins);
  global route keeps 30 ps on every path out of a partition, and flat timing
  passes;
- no ECO is part of `make signoff`, since neither layout misses, and each ECO
  costs full router passes (47 minutes for the planted partition change);
- a core reset that cuts a bucket write 1 to 5 cycles after its request
  answers SLVERR while the bucket takes the new entries, against the
  interface's rule that an error response has no effect; the bench accepts
  it, and doc/verification.rst lists it as a known miss;
- surviving mutants at the top (the `dispatcher` wake flag, the
  `context_file` refill flag, the control reset synchroniser, and the
  `fill_req_word` load, which differs only with `test_mode` raised in
  functional operation) and four in the partition, argued or measured in
  doc/verification.rst; no stimulus has yet held a refill long enough for the
  `context_file` survivor;
- `make signoff` from a clean checkout has not run on the current flow, and
  release 1.0 is not made.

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
- doc/test_cases.rst: the model's test cases and their format
- doc/cell_list.rst: the approved cell list and its derivation
- doc/scan.rst: the scan chains and the shift simulation
- runs/: the run table and a record of each run that decided something
