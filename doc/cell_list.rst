Approved cell list
==================

firefinch-dfa is built only from ASAP7 cells that have yield approval. The
approved list is derived at build time from the kit files that the flow reads,
and it only removes cells from them, so the kit's decks apply unchanged. Every
level must use only approved cells, and SLVT may be at most 25% of its
standard-cell instances.

Derivation
----------

``scripts/cell_list.py`` reads the NLDM Liberty templates of the platform's
``config.mk`` and fills them in for LVT, RVT and SLVT. That gives 45 files:
the groups AO, INVBUF, OA, SEQ and SIMPLE at the SS, TT and FF corners for each
Vt. The SRAM flavour and the multi-bit flop views are not read, because the
flow does not read them. Tap, filler and decap cells have no Liberty, so they
are taken from the three standard-cell LEFs. A cell must appear at all three
corners of its group, and its name must end in the suffix of its Vt.

The following cells are removed:

.. list-table::
   :header-rows: 1

   * - rule
     - cells
     - Vt
   * - logic cell below x1 drive (``xp`` in the name, for example ``INVxp33``
       and ``NAND2xp5``)
     - 57 per Vt
     - all
   * - hold buffers ``HB1xp67`` to ``HB4xp67``
     - 4 per Vt
     - all
   * - flops, scan flops, clock gates and clock inverters (``DFF*``,
       ``SDF*``, ``ICG*``, ``CKINVDC*``)
     - 37
     - SLVT

Physical cells stay, also ``FILLERxp5``. Note that ``HAxp5`` is among the
removed cells. The platform's adder map instantiates it directly, so synthesis
must run without that map (an empty ``ADDER_MAP_FILE``).

Flow restrictions
-----------------

Some approved cells are kept out of the flow for reasons of the flow alone.
They stay on the approved list, and a netlist that contains them still passes
the compliance report.

.. list-table::
   :header-rows: 1

   * - cells
     - reason
   * - ``DFFHQx4`` (LVT, RVT)
     - Synthesis maps every flop to it, and it has no scan twin to swap in.
   * - ``*x1p*`` (``NAND2x1p5``, ``NOR2x1p5``)
     - The platform bars them to ease routing congestion.
   * - ``SDF*`` (LVT, RVT)
     - The platform bars them. Scan flops come only from the scan insertion
       script, which swaps masters.
   * - ``ICG*`` (LVT, RVT)
     - The platform bars them. Clock gates come only from the ``clock_gate``
       wrapper.

The platform sets ``DONT_USE_CELLS`` with ``=``, which overrides a design's
own setting. You must therefore pass the list on make's command line.

Counts
------

.. list-table::
   :header-rows: 1

   * - Vt
     - cells read
     - removed
     - approved
     - restricted in the flow
   * - LVT
     - 212
     - 61
     - 151
     - 21
   * - RVT
     - 212
     - 61
     - 151
     - 21
   * - SLVT
     - 212
     - 98
     - 114
     - 2
   * - all
     - 636
     - 220
     - 416
     - 44

``DONT_USE_CELLS`` holds the 220 removed and the 44 restricted cells, 264
names in all.

Running it
----------

Give the script an output folder::

    python3 scripts/cell_list.py build/cell_list

It reads ``$FLOW_HOME/platforms/asap7`` unless you give ``--platform``,
``--lib-dir`` or ``--lef-dir``. It writes these files, each with a first line
that names the generator:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``approved_cells.txt``
     - the approved list, one cell a line
   * - ``removed_cells.txt``
     - the removed cells, each with its rule
   * - ``restricted_cells.txt``
     - the flow restrictions, each with its reason
   * - ``dont_use_cells.txt``
     - the flow's ``DONT_USE_CELLS``, one cell a line
   * - ``dont_use.mk``
     - the same list as a make assignment of ``DONT_USE_CELLS``

The script stops with exit status 1 and a message when a Liberty or LEF file is
missing or cannot be read, when a cell name cannot be parsed, when the corners
of a group disagree, when a rule removes nothing or a restriction matches
nothing, and when the approved list comes out empty.
``tests/faults/damaged_liberty.sh`` builds such inputs. With the RVT SS file of
the OA group missing the script stopped with ``cannot read ...``, and with
``OA211x2_ASAP7_75t_R-2`` written into that file it stopped with ``cannot parse
the cell name``. Both runs exited with status 1 and wrote no list.

Compliance report
-----------------

``scripts/cell_report.py`` checks one level's netlist or OpenROAD database
against the list::

    python3 scripts/cell_report.py lookup_partition NETLIST_OR_ODB build/cell_list/approved_cells.txt

It prints the LVT, RVT and SLVT counts and shares of the standard-cell
instances, every standard cell with its count and whether it is approved, and
then the physical cells and the macros apart. Macros and hardened blocks are
those that ``design.json`` and ``designs/*.json`` name. The report fails (exit
status 1) on a cell outside the list, on a cell that is neither an ASAP7 cell
nor a known macro, on a netlist statement that it cannot parse, on SLVT above
25% and on a level without standard cells. ``--out`` also writes the report to
a file.

``tests/faults/slvt_flop.v`` is a netlist of three cells, one of them the SLVT
flop ``DFFHQNx1_ASAP7_75t_SL``. The report failed on it with the flop outside
the list and SLVT at 33.33%. ``tests/faults/slvt_flop.sh`` turns one flop of a
real netlist into its SLVT flavour. On a trial synthesis of the partition the
report then failed on that flop, and it passed on the netlist as synthesised.

Flow stop check
---------------

The flow also checks every standard cell of the database against
``approved_cells.txt`` after each stage that can change cells: the
floorplan repair, the scan swap, placement repair, the clock tree and its
repair, global-route repair and the ECO stage. A cell outside the list stops
the stage with FLW-0896, which names the cell, its count and one instance.
The check failed on a placed partition with one scan flop planted as
``SDFHx1_ASAP7_75t_SL``, and in a trial of the top's flow it stopped the
floorplan, whose stock repair had swapped a flop to
``DFFHQNx1_ASAP7_75t_SL`` although ``DONT_USE_CELLS`` bars it. The top's
floorplan repair therefore runs without threshold swaps.

Final layouts
-------------

``make cell-report-lookup_partition`` and ``make cell-report-firefinch_dfa``
run the report on each level's ``6_final.odb``. The figures below come from
the clean ``make signoff`` run of commit 2cc4c70, whose layouts both pass
sign-off (runs/fourth_clean_signoff.rst); release 1.0's layouts, from the
clean run of commit af31f8c, read 8.52% SLVT at the partition and 4.14% at
the top (runs/third_clean_signoff.rst). Both reports pass:

.. list-table::
   :header-rows: 1

   * - level
     - standard cells
     - LVT
     - RVT
     - SLVT
     - cell types, all approved
   * - ``lookup_partition``
     - 36,187
     - 10,025 (27.70%)
     - 23,080 (63.78%)
     - 3,082 (8.52%)
     - 139
   * - ``firefinch_dfa``
     - 60,333
     - 20,550 (34.06%)
     - 37,190 (61.64%)
     - 2,593 (4.30%)
     - 140

The top's report begins::

    Cell report for firefinch_dfa: /work/release4/build/topflow/results/asap7/firefinch_dfa/base/6_final.odb

    Vt      instances  percent
    LVT         20550   34.06%
    RVT         37190   61.64%
    SLVT         2593    4.30%
    all         60333

    cell                              instances approved
    AND2x2_ASAP7_75t_L                        9 yes
    AND2x2_ASAP7_75t_R                     2602 yes
    ...
    lookup_partition                          4

    cell_report firefinch_dfa: PASS

The most used cells at the top are the scan flop ``SDFHx1_ASAP7_75t_L``
(10,229) and ``BUFx2_ASAP7_75t_R`` (9,191). ``make hold-buffers-firefinch_dfa``
counts 9,253 hold buffers in the same layout, 1,152 of them on scan shift
paths. The counts leave out tap, fill
and decap cells, which the report lists apart.
