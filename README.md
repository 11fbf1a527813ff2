# firefinch-dfa

firefinch-dfa is the deep-packet-inspection scan block of a network security
processor: a hash-addressed sparse DFA engine on ASAP7 at 900 MHz, built
under a yield-restricted cell list. Payload enters on a 256-bit AXI4-Stream,
waits in a 16 KB packet buffer and is scanned byte by byte by four hardened
lookup partitions, each with two lanes of 12 contexts that walk a DFA held in
a two-way cuckoo hash table. Every accepting transition leaves as a 64-bit
record on a second AXI4-Stream. Software loads the table over AXI4-Lite.

![placed top level](runs/firefinch_dfa_placed.png)

## Status

**Not signed off.** The RTL is complete at full size: four `lookup_partition`
instances, the `firefinch_dfa` top and all 39 SRAMs. The testbench passes on
it with its mutation and coverage bars met. Both levels have clock trees and
are routed globally without overflow. Detailed routing was stopped at both
levels before it finished (the partition at 2 markers, the top in its second
pass), so there is no routed database, no GDS and no full sign-off run yet.
Every check that needs the routed database stands in signoff/pending.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1,111 ps at SS 0.63 V 100 C, 5% OCV | +59.5 ps setup after global route and repair; +121.2 ps after the clock tree | runs/lookup_partition_route.rst |
| core clock, top | 1,111 ps, as above | +0.6 ps setup after global route and repair | runs/firefinch_dfa_route.rst |
| hold, 8 ps uncertainty, SS and FF | no negative slack | partition +17.2 / +9.9 ps after the clock tree; top +22.4 / +7.3 ps after global route | runs/ |
| control clock | 2,222 ps, synchronous to the core clock | timed with the top, within the figures above | runs/firefinch_dfa_route.rst |
| scan shift clock | 10,000 ps | shift simulated through all 30 chains; shift timing only in the flow's combined constraints | doc/scan.rst |
| throughput | at least 1,600 bytes per 1,000 cycles per partition | 1,745 (slowest partition, bench `workload`) | doc/verification.rst |
| cell list | no cell outside the approved list | none outside: partition after its clock tree, top after global route (`scripts/cell_report.py`) | doc/cell_list.rst |
| SLVT share | at most 25% of instances per level | 8.1% partition after its clock tree, 3.6% top after global route | `scripts/cell_report.py` |
| outline | 2:1 die, partition utilization 52%, channels at most 12 um | 541.08 x 270.54 um die, 51.9% partition, 10.75 um channels | runs/firefinch_dfa_place.rst |
| pins | streams south in bit order, control, clocks and scan west | as specified, held by the floorplan stop checks | runs/firefinch_dfa_place.rst |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power | global route uses only these | runs/ |
| static IR drop | 1% partition, 2% top | not run | |
| DRC, LVS | no error beyond a stock block's | not run; the partition's detailed route was down to 2 markers at its 25th iteration when it was stopped, without a saved database | runs/lookup_partition_route.rst |
| state loop | a context issues again at most 4 cycles after its last issue | 4 cycles by construction | doc/specification.rst |

The figures come from the bench run of commit 3a549d4 and from the back-end
runs of commits 373eaad (top) and 3018687 (partition), whose records name
each run.

## What is closed and what is open

Closed:

- the specification, interface, integration notes and design review in doc/;
- the reference model with its tests, and the throughput cycle model
  (1.686 bytes per cycle for the slowest partition, runs/cycle_model.rst);
- the RTL at full size, with the testbench's ten runs passing, 26 of 30
  mutants over all modules and 19 of 20 in control logic caught, and 100% of
  lines and 99.7% of branches covered (doc/verification.rst);
- the cell list derivation and the per-level compliance and Vt report;
- the constraints of both levels in the functional and shift modes;
- both levels synthesised, placed on their designed floorplans with scan
  chains stitched by location (5 per partition, 9 on `clk` and 1 on
  `ctrl_clk` at the top), clock trees built and routed globally;
- the project's own checks, each seen to fail once on a bad input: the
  four-state check of the top's control outputs after reset
  (`scripts/xcheck.py`), the scan shift simulation (`scripts/scan_shift.py`),
  the partition floorplan check (`scripts/check_floorplan.py`), the top's
  scan clock check (`scripts/check_scan_clocks.tcl`), the flat timing script
  (`scripts/flat_timing.tcl`), and the cell list and cell report scripts.

Open (signoff/pending lists each check with its cause):

- detailed routing, fill and GDS at both levels, and with them every
  sign-off check on the routed layout (timing with extracted parasitics,
  DRC, LVS, power and IR drop, equivalence, gate simulation); the
  partition's last two markers are M4 spacing where a way 0 bank abuts the
  way 1 bank above it, which needs a gap of one M4 pitch in the floorplan;
- the partition's views from its routed database, and the top's clock tree
  rebuilt against them;
- flat timing of the routed top with the routed partitions (the script runs
  on the clock-tree databases so far);
- the hand-off views target.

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
