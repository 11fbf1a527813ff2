# firefinch-dfa

firefinch-dfa is the deep-packet-inspection scan block of a network security
processor: a hash-addressed sparse DFA engine on ASAP7 at 900 MHz, built
under a yield-restricted cell list. Payload enters on a 256-bit AXI4-Stream,
waits in a 16 KB packet buffer and is scanned byte by byte by four hardened
lookup partitions, each with two lanes of 12 contexts that walk a DFA held in
a two-way cuckoo hash table. Every accepting transition leaves as a 64-bit
record on a second AXI4-Stream. Software loads the table over AXI4-Lite.

![placed lookup partition](runs/lookup_partition_placed.png)

## Status

The design is not signed off. The RTL is complete at full size (four
`lookup_partition` instances, the `firefinch_dfa` top and all 39 SRAMs), and
both levels are taken through placement. Routing, GDS and the full sign-off
runs are not done yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS 0.63 V 100 C, 5% OCV | see runs/ | placement only |
| control clock | 2,222 ps, synchronous | see runs/ | placement only |
| scan shift clock | 10,000 ps | not timed yet | |
| throughput | 1,600 bytes per 1,000 cycles per partition | not measured yet | bench `workload` |
| cell list | no cell outside the approved list, SLVT at most 25% | see runs/ | `scripts/cell_report.py` |
| outline | 2:1 die, partition utilization 52%, channels at most 12 um | see runs/ | placement only |
| static IR drop | 1% partition, 2% top | not run | |

## What is closed and what is open

Closed: the specification (doc/), the reference model and its tests, the
throughput cycle model (1.686 bytes per cycle for the slowest partition), the
RTL at full size, the cell list derivation and the compliance report, the
constraints of both levels and both modes.

Open: the testbench does not pass on the RTL yet (tb/pending lists each run
with its first wrong record); scan shift simulation; clock trees, routing,
GDS and every sign-off check after placement; the four-state check of the
control outputs (`scripts/xcheck.py`) has not been run on a passing RTL.

## Using the repository

The project needs the tools of an OpenROAD-flow-scripts installation for
ASAP7 (`openroad`, `yosys` with `read_slang`, `klayout`), Verilator, Icarus
Verilog, Python 3 with pytest, and the installed sign-off command `signoff`,
which judges every level. `build/` holds every result and can be deleted.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, four-state check, partition flow through global placement, early sign-off of both levels, floorplan check |
| `make place-lookup_partition` | partition synthesis, floorplan and placement |
| `make place-firefinch_dfa` | top synthesis, floorplan and placement with the partition's abstract |
| `make signoff` | every level from a clean checkout, then `signoff` and the project's own checks |

## Documents

- doc/specification.rst: the design, its floorplan, clocking and budgets
- doc/interface.rst: ports, registers, formats and ordering rules
- doc/design_review.rst: the faults found in the plan and what covers them
- doc/verification.rst: the testbench and what it checks
- doc/test_cases.rst: the model's test cases and their format
- doc/cell_list.rst: the approved cell list and its derivation
- runs/: the run table and a record of each run that decided something

Figures in this file come from commit (to be filled at the first full run).
