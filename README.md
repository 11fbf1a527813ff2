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

**Not signed off.** The RTL is complete at full size and frozen: four
`lookup_partition` instances, the `firefinch_dfa` top and all 39 SRAMs. Both
levels are routed to GDS with no router marker. The partition's sign-off run
passes 26 checks (timing at every corner, DRC, LVS, IR drop, power,
equivalence, gate simulation, mutants) and fails two, `electrical` and
`clocks`, on a few pins. The routed top misses setup by 34.5 ps, on a path
whose two registers are clocked 187 ps apart, and hold by 4.1 ps. A partial
sign-off run on it fails `slack`, `clocks` and `electrical`, and its other
checks have not run yet. Each open item is in signoff/pending with its
figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,111 ps at SS 0.63 V 100 C, 5% OCV | +101.5 ps setup (sign-off, extracted) | runs/lookup_partition_signoff.rst |
| core clock, top | 1,111 ps, as above | -34.5 ps setup at SS (routed, extracted; 22 endpoints) | runs/firefinch_dfa_route.rst |
| hold, 8 ps uncertainty, SS and FF | no negative slack | partition +2.2 / +5.3 ps (sign-off); top -4.1 / -4.0 ps (routed, 2 and 17 endpoints) | runs/ |
| control clock | 2,222 ps, synchronous to the core clock | timed with the top, within the figures above | runs/firefinch_dfa_route.rst |
| scan shift clock | 10,000 ps | partition shift mode +6,598 ps setup at SS; shift simulated through all 30 chains of the routed top with its routed partitions (31,837 flops) | doc/scan.rst |
| throughput | at least 1,600 bytes per 1,000 cycles per partition | 1,745 (slowest partition, bench `workload`) | doc/verification.rst |
| cell list | no cell outside the approved list | none outside at either routed level (`scripts/cell_report.py`) | doc/cell_list.rst |
| SLVT share | at most 25% of instances per level | 8.0% partition, 3.6% top, both routed | `scripts/cell_report.py` |
| outline | 2:1 die, partition utilization 52%, channels at most 12 um | 541.08 x 270.54 um die, 51.7% partition at placement, 10.75 um channels | runs/firefinch_dfa_place.rst |
| pins | streams south in bit order, control, clocks and scan west | as specified, held by the floorplan stop checks | runs/firefinch_dfa_place.rst |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | partition routed on M2 to M6, top on M2 to M7 | runs/ |
| static IR drop | 1% partition, 2% top | partition 0.75% over its own pins; top not run | runs/lookup_partition_signoff.rst |
| DRC, LVS | no error beyond a stock block's | partition clean (0 router markers, 0 DRC violations, LVS by metal trace); top 0 router markers, DRC and LVS not run | runs/ |
| power | reported | partition 42.9 mW at the workload, 37.5 mW of it SRAMs (typical-only views, an estimate) | runs/lookup_partition_signoff.rst |
| state loop | a context issues again at most 4 cycles after its last issue | 4 cycles by construction | doc/specification.rst |

The partition's figures come from the sign-off run of commit a58e471
(runs/signoff.csv), the bench figures from commit 3a549d4, and the top's
from its layout placed and routed globally at commit 373eaad and routed in
detail at commit f46fe16 (runs/firefinch_dfa_route.rst).

## What is closed and what is open

Closed:

- the specification, interface, integration notes and design review in doc/;
- the reference model with its tests, and the throughput cycle model
  (1.686 bytes per cycle for the slowest partition, runs/cycle_model.rst);
- the RTL at full size, with the testbench's ten runs passing, 90% of
  mutants over all modules and 75% in control logic caught, and 100% of
  lines and branches covered (partition sign-off run);
- the cell list derivation and the per-level compliance and Vt report;
- the constraints of both levels in the functional and shift modes;
- the partition from synthesis to GDS: floorplan, scan chains, clock tree,
  routing, fill, views for the top (one corner a session), and 26 sign-off
  checks passed;
- the top synthesised, placed on its designed floorplan with scan chains
  stitched by location (9 on `clk` and 1 on `ctrl_clk`), its clock tree
  balanced to the partitions, routed with no marker and streamed to GDS with
  the four routed partitions;
- the project's own checks, each seen to fail once on a bad input: the
  four-state check of the top's control outputs after reset
  (`scripts/xcheck.py`), the scan shift simulation (`scripts/scan_shift.py`),
  the partition floorplan check (`scripts/check_floorplan.py`), the top's
  scan clock check (`scripts/check_scan_clocks.tcl`), the flat timing script
  (`scripts/flat_timing.tcl`, run on both routed levels, where it fails on
  the top's misses), and the cell list and cell report scripts (both routed
  levels pass).

Open (signoff/pending lists each check with its cause and figure):

- partition `electrical`: 31 pins up to 16 ps over the 320 ps slew limit,
  and `scan_in[4]` without a port buffer;
- partition `clocks`: one port register 3.2 ps outside the port skew limit,
  and one register on a trunk net with 131.8 ps clock slew;
- the top's timing: setup -34.5 ps at SS and hold -4.1 ps, port skew
  81.7 ps against 55.6 ps, both from the spread of its register tree, and
  128 pins over the slew limit; flat timing of both routed levels shows the
  same misses;
- the rest of the top's sign-off run (gate simulation, equivalence,
  crossings, routing, power, DRC, LVS) and its IR analysis, which loads each
  partition at its own power (design review S5);
- `scan_out[7]` of the top is driven by a flop that also feeds logic, as
  `scan_out[0]` of the partition was before its stitcher added port buffers;
  the top's current layout predates that change;
- the scan clock check on the top's final netlist (it ran on the placed
  top), and the hand-off views (`make handoff-firefinch_dfa`, written but
  not yet run);
- the ECO stage (`flow/common/eco.tcl`, `make eco-lookup_partition` and
  `eco-firefinch_dfa`): on the routed partition its detailed route started
  from 519 markers, mostly M1 and M2 spacing, against 0 before, and was
  stopped, so no result comes from it;
- the clock-path slew script of the issue list is not written, because no
  SDC sets a clock-path slew limit; the sign-off tool's `clocks` check holds
  clock pins to 60 ps at typical;
- eight mutants survive at the partition's ports (doc/verification.rst),
  which need sharper tests.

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
| `make eco-lookup_partition`, `make eco-firefinch_dfa` | timing ECO on a routed database (not used for any result yet) |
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
