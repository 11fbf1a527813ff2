Scan chains and the shift test
==============================

Every flop of both levels, except the four flops of the reset synchronisers,
is an ASAP7 scan flop (``SDFHx*``) on one of the level's scan
chains. Scan is inserted by ``scripts/scan_insert.tcl`` in two steps of the
flow. After the floorplan, each ``DFFHQN`` flop is swapped for its ``SDFH``
twin with ``SE`` on ``scan_en``. After global placement, the scan flops are
ordered in a serpentine over bands 10 um tall and split into chains of equal
length, each running from a ``scan_in`` port to the ``scan_out`` port of the
same index. Once the clock tree is built, and before timing repair,
``scripts/scan_reorder.tcl`` stitches each clock's chains again in the order
of a walk down that clock's tree, nearest branch first, so that consecutive
flops share a leaf or a low branch and their shift paths need few hold
buffers. Each chain keeps its ports, its length and its clock, and a chain
that would end on a reset synchroniser starts with it. At the top the walk is
cut into one stretch a chain, and the stretches go to the chains, each in the
direction along the walk that suits it, so that the farthest chain end from
the wire to its ports is as near as can be (a bottleneck matching); the
report gives each chain's head and tail distance. Cut in port order, the
walk's last stretch had ended a chain at the configuration bridge, about
500 um from the buffers toward its ``scan_out`` port, and that functional
path read -44.6 ps at SS at global route (runs/views_top_build.rst). A
chain's old tail is cut from the buffers toward its ``scan_out`` port at the
net nearest the port that has other loads, so that buffers which also serve
the tail's functional loads stay with it, and the reorder stops the flow
(FLW-867) if any functional load of a chain flop has changed its flop or gone. The chains of the
final layout are in ``4_scan_chains.rpt`` of each level's reports. An ``SDFH`` flop has only a ``QN`` output, so every stage of a
chain inverts. Every clock gate is an ``ICGx1`` with its ``SE`` pin on
``test_mode``, so the gated clocks run whenever ``test_mode`` is high.

The ports that take part in shifting:

.. list-table::
   :header-rows: 1

   * - port
     - value while shifting
     - drives
   * - ``scan_en``
     - 1
     - ``SE`` of every scan flop
   * - ``test_mode``
     - 1
     - ``SE`` of every clock gate
   * - ``scan_in[n]``
     - shift data
     - ``SI`` of the first flop of chain n
   * - ``scan_out[n]``
     - shift data
     - driven by the last flop of chain n
   * - ``clk``, ``ctrl_clk``
     - shift clock, 10,000 ps
     - the flops and clock gates of each domain

Chain structure
---------------

The partition has ``PART_SCAN_CHAINS`` = 5 chains of at most 1,200 flops
(``PART_SCAN_CHAIN_LIMIT``). The top's own chains come first: ``clk`` flops on
chains 0 to ``TOP_CLK_SCAN_CHAINS`` - 1, then ``ctrl_clk`` flops on the next
``TOP_CTRL_SCAN_CHAINS``, never mixed. The top's remaining ports each carry
one partition chain, five per partition in instance order, from the top's
``scan_in`` pin through the partition and back to the top's ``scan_out``.

The chains of the placed partition (``3_place.odb``), as the shift test
traced them:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - inversions
     - first flop
     - last flop
   * - 0
     - 1,080
     - 1,080
     - ``cfg_wdata_q[1]``
     - ``g_lane[1].u_contexts.g_context[5].flow_q[11]``
   * - 1
     - 1,080
     - 1,080
     - ``g_lane[1].u_contexts.g_context[6].flow_q[11]``
     - ``g_lane[1].u_contexts.g_context[11].request_next_q[6]``
   * - 2
     - 1,080
     - 1,080
     - ``g_lane[1].u_contexts.g_context[3].request_next_q[5]``
     - ``g_lane[0].u_contexts.g_context[11].bank_q``
   * - 3
     - 1,081
     - 1,081
     - ``pr_prime[0]``
     - ``g_lane[1].u_contexts.g_context[3].row1_q[5]``
   * - 4
     - 1,081
     - 1,081
     - ``g_lane[1].u_contexts.g_context[8].row1_q[5]``
     - ``u_stash.g_entry[3].entry_q[13]``

The 5,402 scan flops are all ``SDFHx1`` and sit behind 65 clock gates. No
buffer or inverter stands between stages at this stage of the flow, so each
chain's inversion count equals its length. The lengths agree with the flow's
own ``3_scan_chains.rpt``.

The placed top (``3_place.odb``) has ``TOP_CLK_SCAN_CHAINS`` = 9 and
``TOP_CTRL_SCAN_CHAINS`` = 1, so 30 chains in all:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - flops
   * - 0 to 8
     - ``clk``
     - 1,142 (0 to 6), 1,143 (7, 8)
     - 10,280
   * - 9
     - ``ctrl_clk``
     - 96
     - 96
   * - 10 to 29
     - ``clk``, through ``u_partition_0`` to ``u_partition_3``
     - 1,080 or 1,081, as in the partition
     - 21,608

The four flops of the reset synchronisers (``DFFASRHQNx1``) have no scan twin
and stay outside the chains. Here too every chain inverts once per flop and
nowhere else.

How the shift test works
------------------------

``scripts/scan_shift.py`` checks one level in four steps.

1. It writes the netlist of the level's latest database (``6_final``, else
   ``5_route``, ``4_cts``, ``3_place``) with OpenROAD's ``write_verilog``,
   after ``scripts/scan_shift.tcl`` has dropped the well taps and other
   cells without a function. For the top, the partition's netlist is written
   the same way.
2. It traces every chain on that netlist. From each ``scan_in`` bit it
   follows the net through buffers and inverters to the ``SI`` pin of the
   next scan flop, then from that flop's output to the next, until it reaches
   a ``scan_out`` bit. A buffer or inverter is any cell with one input and one
   output whose Liberty function is ``A`` or ``!A``. A scan flop's output and
   its inversion are taken from its Liberty ``ff`` group with ``SE`` high. At
   the top, a partition's ``scan_in`` pin continues along that partition's
   traced chain and resumes at its ``scan_out`` pin. The trace fails if a
   chain breaks, forks, loops, holds no flop or ends at another chain's port,
   and if any scan flop is on no chain.
3. It builds a model of every cell in the netlist. Yosys ``read_liberty``
   (without ``-lib``) gives the standard cells from the Liberty files that the
   flow read, which it lists with the flow's ``print-LIB_FILES``.
   ``read_liberty`` leaves out the clock gate, so ``tests/scan/icg_model.v``
   models it as a latch of ``ENA | SE`` that is open while ``CLK`` is low, with
   ``GCLK = CLK & latch``. The macros come from ``models/``.
4. It shifts in Verilator (``tests/scan/scan_tb.sv`` with a generated
   wrapper) and compares.

The wrapper puts every clock port on one 10,000 ps clock (the period of the
shift SDC), holds ``scan_en`` and ``test_mode`` high, the ``rst_n`` ports high
and every other input low. Each chain gets its own random pattern of the
longest chain's length plus 64 bits (seed 1), then the complement of that
pattern, then a flush of zeros. Every cycle the testbench records
``scan_out`` half a period after the rising edge and then drives the next
bits. For a chain of L flops with k inversions, ``scan_out`` recorded in
cycle c must equal the bit driven in cycle c - L, inverted when k is odd.
Every bit of both patterns is compared on every chain. Because the patterns
differ between chains, two crossed chains of equal length are still caught.
The complement catches a stage stuck at either value, and a chain one flop
longer or shorter than traced sees its random pattern shifted.

The script prints its progress, a line per chain, and ends with
``scan: PASS`` or ``scan: FAIL`` and a matching exit code. A missing
database, tool, Liberty cell or model, a netlist line it cannot parse, a
failed compile and a short response file all end in ``scan: FAIL``.

Running it
----------

The targets are in ``flow/common/scan.mk``. From the repository root:

.. code-block:: sh

   make scan-shift-lookup_partition
   make scan-shift-firefinch_dfa
   make scan-shift-faults-lookup_partition

The same targets run with ``make -f flow/common/scan.mk``. The output goes to
``build/scansim/LEVEL/``: the netlist, ``cells.v``, the stimulus and response
files and the tool logs. ``scripts/scan_shift.py --netlist FILE`` checks a
given netlist instead of the database, and ``--simulator icarus`` runs
Icarus Verilog instead of Verilator.

The top's target needs the placed top with its chains and the placed
partition. It asks the flow for its Liberty files with
``TOP_WITHOUT_ABSTRACT=1``, because the partition is simulated from its
netlist, not from its abstract.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - database
     - chains
     - scan flops
     - compile
     - simulation
     - result
   * - lookup_partition
     - ``3_place.odb``
     - 5
     - 5,402
     - 45 s
     - 0.1 s
     - PASS, 54 s in all
   * - firefinch_dfa
     - ``3_place.odb``
     - 30
     - 31,984
     - 208 s
     - 1.6 s
     - PASS, 218 s in all

The partition run shifted 3,372 cycles and compared 2,290 bits on each
chain, and the top run 3,558 cycles and 2,414 bits. Icarus
(``--simulator icarus``) passed the same partition netlist after 154 s of
simulation, so Verilator is the default. Icarus has four states, so its pass
also shows that no compared bit was unknown. The top was not run in Icarus.

The same targets ran on the routed layouts (``6_final.odb``): the partition
of the flow at commit 06cdbc6, with a buffer on each scan input, passed its
5 chains (58 s) and failed on each damaged copy; the second routed top with
its routed partitions passed all 30 chains (253 s; records in runs/).

Failing inputs
--------------

``tests/faults/scan_broken_chain.sh`` damages a copy of the partition's
netlist in one of three ways, and ``make scan-shift-faults-lookup_partition``
runs the good netlist and then every copy, and fails unless every copy ends
in ``scan: FAIL``:

.. list-table::
   :header-rows: 1

   * - copy
     - damage
     - last line of the run
   * - ``open``
     - the 2,000th scan flop's ``SI`` is left open
     - ``chain 0 breaks after g_lane[0].u_contexts.g_context[5].seq_q[13]``
   * - ``crossed``
     - ``scan_in[1]`` and ``scan_in[3]`` swap their loads
     - ``chain 1 ends at scan_out[3], not at scan_out[1]``
   * - ``enable``
     - the 2,000th scan flop's ``SE`` is tied low
     - ``lost the pattern on chain 3``

The first two are caught by the trace. In the third, every chain still traces
from its ``scan_in`` to its ``scan_out``, and the simulation catches it:

.. code-block:: text

   scan: chain 2: 1080 flops, 1080 inversions, 2290 bits compared, ok
   scan: chain 3: 1081 flops, 1081 inversions, 2290 bits compared, 1140 bits wrong, first at cycle 1081 (expected 1, saw 0)
   scan: chain 4: 1081 flops, 1081 inversions, 2290 bits compared, ok
   scan: FAIL: lookup_partition lost the pattern on chain 3 (56 s)

Limits
------

The simulation has no delays, so it checks connectivity and function, not
shift timing, which sign-off's shift mode covers. Capture (``scan_en`` low)
is not simulated. Verilator has two states, so an unknown value on a chain
shows as a wrong bit rather than as X. The clock gate model is written here,
not taken from the kit.
