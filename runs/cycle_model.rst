.. written from the output of model/cycle_model.py

Cycle model of the picker and the packet buffer
===============================================

The first run of the cycle model allocated the packet buffer in two-line
segments and gave 1.651 bytes per cycle for the lowest partition, short of the
1.68 that the buffer and picker RTL must show here first. A line is freed only
with its segment's partner, and each packet's last segment is half empty on
average. With allocation and freeing per line (512 lines of 32 bytes) the
lowest partition reaches 1.686, so the buffer is allocated per line. Both
runs clear the specification's 1.6.

.. list-table::
   :header-rows: 1

   * - allocation
     - command
     - lowest
     - mean
     - active per lane
   * - two-line segments
     - ``python3 model/cycle_model.py --segment-lines 2 --segments 256``
     - 1.651
     - 1.662
     - 4.38
   * - single lines
     - ``python3 model/cycle_model.py``
     - 1.686
     - 1.697
     - 4.61

Command and result
------------------

The run was ``python3 model/cycle_model.py`` with its defaults: per-line
allocation, seed 41, 3,600 packets over 512 flows, 20,000 warm-up cycles and
100,000 measured cycles. It takes about five seconds.

::

   partition  bytes/cycle  both lanes issued
           0        1.702              0.702
           1        1.686              0.687
           2        1.705              0.705
           3        1.696              0.696

   lowest partition      1.686 bytes/cycle
   mean partition        1.697 bytes/cycle
   block                 6.789 bytes/cycle
   active contexts       4.61 per lane
   free segments         0.2 of 512
   deferred packets      2.98
   waiting descriptors   0.06
   RESULT PASS: lowest partition 1.686 against 1.68 bytes/cycle

Every partition issued at least one lookup in every measured cycle, and the
second lane found a context in the opposite bank class in about two cycles of
three.

What is modelled
----------------

The traffic is the workload case's generator with more packets: the IMIX mix
(7:4:1 of 64, 576 and 1,500 bytes), 512 flows of which every one starts once
before any repeats, and no idle cycles on the payload stream. The bank bit of
each lookup is bit 8 of the way-0 hash of the real key, from the walk of the
workload's automaton with its masks (0.497 of lookups have bank bit 1). The
match stream is always ready, so matches are not modelled.

.. list-table::
   :header-rows: 1

   * - part
     - as modelled
   * - ingress
     - one beat a cycle, one line taken per beat (per segment with two-line
       segments), stall on no
       free line or on a full descriptor queue (4) at the last beat
   * - buffer
     - 512 lines (``--segment-lines 2 --segments 256`` for two-line
       segments), a line returned 2 cycles after its last word is sent
   * - dispatcher
     - one action a cycle: a completion's flow write, else the oldest
       deferred packet whose flow is free, else the head descriptor, which
       goes to the deferred queue (8) when its flow is busy or already waits
   * - lane choice
     - the lane of the four partitions with the most credits, ties rotating,
       3 cycles to the context, credits back 2 cycles after a context ends
   * - picker
     - per lane the oldest ready context in each bank class, a waiting prime
       first, lane priority alternating, both lanes only on opposite classes
   * - loop
     - a context issues again 4 cycles after a lookup or a prime pass
   * - window
     - four words a context, two halves of 16 bytes, both halves requested at
       dispatch, the half left behind requested 2 cycles after the lookup
       that leaves it, a lookup whose next half is not filled needs a prime
   * - refill
     - 4 request credits, 2 cycles to the top, one fill bus a partition at
       one word a cycle, half filled 8 cycles after the top takes the request

Left out: bank and root writes during traffic, port conflicts between
ingress writes and refill reads on the two buffer SRAMs, the flow table's
read-modify-write latency beyond the dispatcher's one cycle, the reset sweep,
and packets over 2,048 bytes. Each of these can only lower the figure.

Cause
-----

The figures below were taken with two-line segments, before the change to
per-line allocation. The buffer, not the picker, sets the figure. It has no free segment for
most of the window, so new packets enter only as old ones are delivered.
Besides the unscanned payload of the active packets (about 424 bytes each),
it holds the whole payload of 2.59 packets that wait for a busy flow in the
deferred queue, the half-used last segment of every packet, and the packet
that ingress is writing. With 512 flows and about 38 packets in flight, a new
packet finds its flow busy often enough that the deferred queue holds about
900 bytes.

.. list-table::
   :header-rows: 1

   * - run
     - lowest
     - mean
     - active per lane
     - deferred
   * - defaults
     - 1.651
     - 1.662
     - 4.38
     - 2.59
   * - ``--seed 1``
     - 1.654
     - 1.659
     - 4.35
     - 2.49
   * - ``--seed 2``
     - 1.659
     - 1.660
     - 4.33
     - 2.85
   * - ``--seed 3``
     - 1.641
     - 1.648
     - 4.28
     - 2.44
   * - ``--flows 4096``
     - 1.680
     - 1.692
     - 4.55
     - 0.00
   * - ``--contexts 24``
     - 1.651
     - 1.662
     - 4.38
     - 2.59
   * - ``--segments 512``
     - 1.863
     - 1.874
     - 7.41
     - 7.49

The figure clears 1.6, the specification's throughput, in every run, but the
1.68 margin was not shown with 512 flows. Only the buffer size or the share of
it held by waiting and half-used storage moves the figure. The buffer size is
the specification's, so the allocation unit was reduced to one line instead,
which gave 1.686.
