firefinch-dfa release 1.0
=========================

Release 1.0 is commit d3662ec, tagged ``release-1.0``, the commit that added
this note. Its layouts are those of the clean
``make signoff`` run of commit af31f8c (runs/third_clean_signoff.rst). The
commits between af31f8c and the release change the flat timing script
(runs/flat_shift_gates.rst), the records in ``runs/`` and the documents;
none changes the RTL, the constraints or the flow that builds the layouts.

What it contains
----------------

- the frozen RTL of commit 3a549d4: four ``lookup_partition`` instances, the
  ``firefinch_dfa`` top and all 39 SRAMs;
- the constraints of both levels in the functional and shift modes;
- the flow that builds both levels from the RTL to GDS (``make signoff``)
  and the hand-off views (``make handoff``), described in *firefinch-dfa
  integration notes*;
- the sign-off configurations in ``signoff/``, the testbench, the reference
  model, the project's own checks and the documents in ``doc/``.

Layouts and views are not in the repository; ``make signoff`` and ``make
handoff`` build them from a clean checkout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``--release``
     - project checks
   * - ``lookup_partition``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS
     - all pass
   * - ``firefinch_dfa``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS
     - all pass but the partition port comparison

Both ``--release`` runs were made on the layouts of that run, from a checkout
of commit af31f8c.

What it leaves open
-------------------

- The partition port comparison fails: flat timing reads hold into the
  partitions 10.6 ps better than the partition views at SS against a
  tolerance of 6 ps (both pass hold, and the views are the pessimistic
  side), so ``make signoff`` exits with an error although both levels pass.
  It is listed in ``signoff/pending``.
- The partition views read hold out of the partitions 16 to 29 ps better
  than flat timing (their output pins carry no load); global route keeps
  30 ps on those paths, and flat timing passes there.
- The match FIFO's hold rests on a global-route margin sized from one run's
  estimate errors; the clock tree still balances each SRAM against the mean
  of all registers.
- No ECO stage is part of ``make signoff``.
- A core reset that cuts a bucket write 1 to 5 cycles after its request
  answers SLVERR while the bucket takes the new entries; surviving mutants
  at both levels, argued, measured or proved in *firefinch-dfa
  verification*; RTL simulation time over its 40 s budget on a busy host
  (40.6 s and 41.6 s in the clean run).
- Power, IR drop and every timing figure that rests on the SRAMs use their
  typical-only views and are estimates.
