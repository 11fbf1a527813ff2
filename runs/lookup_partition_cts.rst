Partition clock tree
====================

The clock tree of ``lookup_partition`` is built by ``make cts-lookup_partition``
from the placed database, with both corners loaded (SS and FF Liberty, the
macros' typical view in each), LVT clock buffers (BUFx4, BUFx8 and a BUFx12
root), clock wires estimated on M5 and the SRAM clock pins taken off the net
before the tree is built. Timing is repaired in ``POST_CTS_TCL`` after the
flow SDC is read again with the built tree, so that the port budgets count
from the registers' mean clock arrival.

First run: the SRAMs on the nearest leaf
----------------------------------------

Each SRAM clock pin was hung on the nearest leaf net of the ungated register
tree, and hold was repaired with a margin of 20 ps. Repair stopped at the
buffer limit::

    cts before repair slow  hold  wns    -64.9 tns   -15926.6 ps
    cts before repair fast  hold  wns    -63.1 tns   -28220.4 ps
    [INFO RSZ-0046] Found 5166 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7405 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold paths ended at SRAM data inputs, whose Liberty asks for 50 ps
of hold. The macros saw the clock late: at SS their clock pins had 388 to
404 ps of latency, against a median of 330 ps for the gated registers and
347 ps for the ungated ones. The leaf buffers sat 7 to 40 um from the pins
and each added up to 26 ps at FF on its wire. The hold endpoints under
each slack, at the FF corner, were:

.. list-table::
   :header-rows: 1

   * - slack under
     - all
     - scan inputs (SI)
     - SRAM inputs
   * - 0 ps
     - 1,498
     - 708
     - 625
   * - 10 ps
     - 3,027
     - 2,139
     - 685
   * - 20 ps
     - 5,168
     - 4,237
     - 709

Most scan shift paths, from one flop's QN straight to the next one's SI,
pass hold at FF by under 20 ps, so the margin of 20 ps alone put 3,500 of
them in repair.

Fix
---

Each SRAM is now clocked by its own LVT buffer (BUFx4) beside its clock
pins, fed two levels above the nearest leaf. Feeding it at the leaf's own
input gave the SRAMs a worst hold slack of -54 ps; two levels up gave
-31 ps, and three levels up no better (-36 ps), since the longer wire from
the trunk ate the gain. The hold margin is now 10 ps. The tree builder's
472 dummy loads included 122 RVT inverters and buffers, which the hook now
swaps for their LVT twins; its clock cell check stopped the second run on
the first of them::

    [ERROR FLW-0842] clock cell clkload0 is a INVx6_ASAP7_75t_R, not LVT

After the swap the check passes::

    check: 1369 clock buffers and inverters, all LVT

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints
     - hold buffers
     - setup WNS SS
     - hold WNS SS
     - hold WNS FF
   * - SRAMs on the leaf, margin 20 ps
     - 5,166
     - 7,405, stopped (RSZ-0060)
     - +68.5 ps
     - -64.9 ps before repair
     - -5.0 ps when stopped
   * - SRAM buffers two levels up, margin 10 ps
     - 2,738
     - 3,828
     - +68.5 ps
     - +14.1 ps
     - +9.9 ps

Setup was met before repair at both corners in both runs (+68.5 ps at SS,
+337 ps at FF); the estimate is from placement, with clock wires on M5.

Not checked here: skew between gated and ungated branches was not tuned
(the tree's 472 dummy loads were left in place), and the SRAMs' setup at
their inputs was read only on the trial sessions (139 to 228 ps at SS).
