# firefinch-dfa

firefinch-dfa is the deep-packet-inspection scan block of a network security
processor: a hash-addressed sparse DFA engine on ASAP7 at 900 MHz, built
under a yield-restricted cell list. Payload enters on a 256-bit AXI4-Stream,
waits in a 16 KB packet buffer and is scanned byte by byte by four hardened
lookup partitions, each with two lanes of 12 contexts that walk a DFA held in
a two-way cuckoo hash table. Every accepting transition leaves as a 64-bit
record on a second AXI4-Stream. Software loads the table over AXI4-Lite.

![routed top level, fifth build](runs/firefinch_dfa_routed_small.png)

## Status

**The block is not signed off; its partition is.** The RTL is complete at
full size and frozen (commit 3a549d4): four `lookup_partition` instances, the
`firefinch_dfa` top and all 39 SRAMs. Both levels are routed to GDS.

`lookup_partition` is signed off. Rebuilt from synthesis on the flow of
commit 6ef547f (15 ps of hold margin, scan chains reordered along the built
clock tree), its sign-off gave SIGNOFF PASS with 28 checks passed, and its
floorplan check, scan shift, damaged scan copies and cell report passed.

The top's fifth build (floorplan and placement on the flow of 178bcc5, the
rest on 3ee3385, on the rebuilt partition's views) is not signed off. Its
sign-off, run with `--record`, gave SIGNOFF OPEN with 29 checks passed and only
`slack` open (a first run failed on a fault of the new bench run in gate
simulation, since fixed, and on pending rows for misses that the build had
closed). Routing ends with no router marker, port
skew, slew, hold, DRC, LVS, IR drop and power pass, and the one miss is setup
at SS: -31.1 ps on four endpoints, where a gated branch of the match merge
unit captures 180 ps before the launching leaf. Flat timing fails on the
same paths and passes hold in both modes at SS and FF. The cell report, scan
shift through all 30 chains, the scan clock check and the four-state check
pass. Each miss is in signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,111 ps at SS 0.63 V 100 C, 5% OCV | +29.0 ps setup (sign-off, extracted) | runs/lookup_partition_signoff.rst |
| core clock, top | 1,111 ps, as above | -31.1 ps setup at SS on 4 endpoints (sign-off and flat timing); +257.7 ps at FF | runs/closure_classes.rst |
| hold, 8 ps uncertainty, SS and FF | no negative slack | partition +6.5 ps at FF (sign-off, worst corner); top +4.6 ps at FF, +7.7 ps at SS, +15.4 ps at TT (sign-off); flat timing +5.0 ps at FF, +7.7 ps at SS | runs/closure_classes.rst |
| control clock | 2,222 ps, synchronous to the core clock | timed with the top, within the figures above | runs/closure_classes.rst |
| scan shift clock | 10,000 ps | shift mode passes at every corner at both levels; shift simulated through all 30 chains of the routed top with its routed partitions | doc/scan.rst |
| port skew | 55.6 ps at port registers | partition 46.0 ps; top 49.5 ps (105.0 ps in the fourth build) | runs/closure_classes.rst |
| throughput | at least 1,600 bytes per 1,000 cycles per partition | 1,745 (slowest partition, bench `workload`) | doc/verification.rst |
| cell list | no cell outside the approved list | none outside at either routed level (`scripts/cell_report.py`), and the flow stops on one after every stage that can change cells | doc/cell_list.rst |
| SLVT share | at most 25% of instances per level | 8.52% partition, 4.11% top, both routed | `scripts/cell_report.py` |
| outline | at most 23,100 um2 partition, 147,100 um2 top | 22,997 um2 (101.52 x 226.53 um), 146,384 um2 (541.08 x 270.54 um) | runs/signoff.csv |
| cells | top at most 88,000 | 60,882 placed cells, 41,149 of them logic (sign-off) | runs/signoff.csv |
| pins | streams south in bit order, control, clocks and scan west | as specified, held by the floorplan stop checks | runs/firefinch_dfa_place.rst |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7, M8 and M9 straps | runs/ |
| static IR drop | 1% partition, 2% top | partition 0.75%; top 1.63% (11.4 mV) on VDD and VSS, fed at the plan's bumps | runs/ |
| DRC, LVS | no error beyond a stock block's | pass at both levels; no router marker at either level | runs/closure_classes.rst |
| power | reported | partition 42.85 mW at the workload, most of it SRAMs (typical-only views, an estimate); top 207.1 mW at the workload (estimate, as above) | runs/ |
| state loop | a context issues again at most 4 cycles after its last issue | 4 cycles by construction | doc/specification.rst |

The partition's figures come from its sign-off with `--record` on the
rebuild of commit 6ef547f (runs/lookup_partition_signoff.rst), the top's from
the sign-off of its fifth build (runs/closure_classes.rst), the bench figures
from the sign-off runs of commit 0155341. None of these builds came from a
single `make signoff` of a clean checkout: the partition and the top were
rebuilt stage by stage in one work area, each stage once, on the commits
named.

## What is closed and what is open

Closed:

- the specification, interface, integration notes and design review in doc/;
- the reference model with its tests, and the throughput cycle model
  (1.686 bytes per cycle for the slowest partition, runs/cycle_model.rst);
- the RTL at full size, with the testbench's eleven runs passing in 35 s,
  100% of lines covered, and at the top 26 of 30 mutants over all modules
  and 19 of 20 in control logic caught (one survivor proved equivalent at the
  ports), at the partition 30 of 30 and 16 of 20 (doc/verification.rst);
- a reset sweep from a random register state, each reset at its minimum
  length in every cycle of four AXI4-Lite accesses, and exact checks of the
  lane occupancy and the `BYTES` counters;
- the cell list derivation, the per-level compliance and Vt report, and a
  flow stop on any unapproved cell after every stage that can change cells;
- the constraints of both levels in the functional and shift modes;
- the partition from synthesis to GDS, signed off (SIGNOFF PASS, 28 checks),
  with hold +6.5 ps at FF and 1,681 hold buffers (4,282 before the chains were
  reordered along the clock tree);
- the top from synthesis to GDS on its designed floorplan, with scan chains
  reordered along the built tree (10,095 hold buffers, 1,158 of them on shift
  paths, against 19,936 and 12,808 in the fourth build), the match stream's
  port register in the strip below its pins (port skew passes), partition
  blockages that keep the router's landings clear (no router marker), and
  buffers sized up on the nets that cross a partition (no slew miss);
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
  and the view checks (`scripts/check_views.py`).

Open (signoff/pending lists each with its figure):

- the top's setup at SS, -31.1 ps on four endpoints in the match merge unit
  and the packet buffer (`slack`, and flat timing on the same paths); its
  cause, a gated branch 180 ps earlier than the launching leaf that global
  route did not see, is in runs/closure_classes.rst;
- hold into the partitions reads 12.7 ps worse on the partition views than in
  flat timing at SS (4.1 ps at FF), against a tolerance of 6 ps, and hold out
  of the partitions 13 to 28 ps better on the views; global route keeps 30 ps
  on every path out of a partition for that;
- the top's timing view gives `m_axis_tvalid` a clock to output 5.4 to
  11.2 ps away from `sta` on the same layout (tolerance 5 ps);
- the ECO stage (`flow/common/eco.tcl`) routes an unchanged partition to no
  marker, with setup 2.2 ps away from before (runs/lookup_partition_eco.rst);
  a planted change of 20 hold buffers was not routed to the end, no ECO is
  part of `make signoff`, and every ECO costs a full detailed route;
- a core reset that cuts a bucket write 1 to 5 cycles after its request
  answers SLVERR while the bucket takes the new entries, against the
  interface's rule that an error response has no effect; the bench accepts
  it, and doc/verification.rst lists it as a known miss;
- four surviving mutants at the top and four in the partition, argued
  unobservable at the ports in doc/verification.rst; the partition's
  `fill_req_word` survivor is proved equivalent at the top's ports only
  while `test_mode` is low, and a bench copy with test mode pulses tells it
  apart;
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
| `make eco-check-lookup_partition`, `make eco-hold-lookup_partition` | the ECO stage on the routed partition, unchanged or with planted hold buffers (not used for any result) |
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
