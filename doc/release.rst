firefinch-dfa releases
======================

Release 1.1
-----------

Release 1.1 is commit 6c536bc, tagged ``release-1.1``.
Its layouts are those of the clean ``make signoff`` run of commit 2cc4c70
(runs/fourth_clean_signoff.rst). The commits between 2cc4c70 and the
release change the records in ``runs/``, the documents, the README and the
pending list, from which a project row that the run closed was removed;
none changes the RTL, the constraints, the flow, the tests or the sign-off
configurations.

What it contains
~~~~~~~~~~~~~~~~

- the frozen RTL of commit 3a549d4: four ``lookup_partition`` instances, the
  ``firefinch_dfa`` top and all 39 SRAMs, as in release 1.0;
- the constraints of both levels in the functional and shift modes, as in
  release 1.0;
- the flow that builds both levels from the RTL to GDS (``make signoff``)
  and the hand-off views (``make handoff``), described in *firefinch-dfa
  integration notes*. Against release 1.0 it writes the partition views
  and the top's models with derated setup and hold tables over the input
  transition, matches each scan chain's ends to its ports' wires in the
  reorder after the clock tree, and keeps 55 ps of hold on paths into the
  partitions at global route;
- the sign-off configurations in ``signoff/`` with an empty pending list,
  the testbench, the reference model, the project's own checks and the
  documents in ``doc/``.

Layouts and views are not in the repository; ``make signoff`` and ``make
handoff`` build them from a clean checkout.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``--release``
     - project checks
   * - ``lookup_partition``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - all pass
   * - ``firefinch_dfa``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - all pass, the partition port comparison among them (5.3 ps at SS,
       1.6 ps at FF, against 6 ps)

``make signoff`` exited 0. Both ``--release`` runs were made on the layouts
of that run, from its checkout. A second clean ``make signoff``, of commit
72c2eb0, whose flow, tests, configurations and empty pending list are the
release's, rebuilt both layouts byte for byte and gave the same verdicts
and figures, every project check passing; ``--release`` passed at both
levels on its layouts (runs/fifth_clean_signoff.rst). Against release 1.0's layouts the top gained
19.5 ps of setup at SS (+36.6 against +17.1 ps) and 3.6 ps of hold at FF
(+6.5 against +2.9 ps), its port skew fell from 45.3 to 25.7 ps, and the
partition port comparison, which failed in release 1.0, passes. The
partition's hold at FF fell from +6.5 to +3.7 ps, on an input path timed
against its own input delay.

What it leaves open
~~~~~~~~~~~~~~~~~~~

- The partition's hold at FF (+3.7 ps, input path ``cfg_addr[8]``) is below
  the 4 to 6 ps that flat timing has read worse than a block alone; its
  worst register-to-register hold is +9.6 ps, and flat timing at the top
  reads +24.6 ps through the partitions' input pins.
- The partition views read hold out of the partitions 22.2 ps (FF) to
  40.3 ps (SS) better than flat timing, since one clock-to-output table per
  edge serves setup and hold; global route keeps 30 ps on those paths, and
  flat timing passes there.
- The match FIFO's hold rests on a global-route margin sized from one run's
  estimate errors; the clock tree still balances each SRAM against the mean
  of all registers.
- No ECO stage is part of ``make signoff``; none was needed.
- A core reset that cuts a bucket or hash mask write 1 to 5 cycles after its
  request answers SLVERR while the write takes effect; surviving mutants at
  both levels, argued, measured or proved in *firefinch-dfa verification*,
  the partition's ``table_write`` mask load among them, shown visible at the
  ports by a scratch bench; RTL simulation time near its 40 s budget on a
  busy host.
- Power, IR drop and every timing figure that rests on the SRAMs use their
  typical-only views and are estimates.

Release 1.0
-----------

Release 1.0 is commit d3662ec, tagged ``release-1.0``, the commit that added
this note. Its layouts are those of the clean
``make signoff`` run of commit af31f8c (runs/third_clean_signoff.rst). The
commits between af31f8c and the release change the flat timing script
(runs/flat_shift_gates.rst), the records in ``runs/`` and the documents;
none changes the RTL, the constraints or the flow that builds the layouts.

What it contains
~~~~~~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~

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
