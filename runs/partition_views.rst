Partition views: hold into the partitions against flat timing
=============================================================

The partition port comparison (``make partition-ports-firefinch_dfa``,
``scripts/compare_port_hold.py``) failed in the clean run of commit af31f8c
(runs/third_clean_signoff.rst): the top's timing on the partition views read
the worst hold into the partitions 10.6 ps below flat timing at SS (61.6
against 72.2 ps) and 4.6 ps below at FF (2.9 against 7.5 ps), against a
tolerance of 6 ps. This record gives the cause, found on that run's layouts,
the fix (commit 5ddb464), and the figures before and after on the same
layouts.

What was run
------------

All on the databases of the clean run of af31f8c: the partition's
``6_final.odb`` and SPEF, the top's ``6_final.odb``, netlist and SPEF, and the
functional constraints.

- Per pin, on the views: the top in sta with the partition views, the worst
  hold slack from any register into each of the 400 worst partition input
  pins (``find_timing_paths -path_delay min -to <pins> -group_path_count 400
  -endpoint_path_count 1``), and the full path of the worst three.
- Per pin, flat: ``scripts/flat_timing.tcl``'s loading (both netlists, the
  top's SPEF and the partition's under each instance, the same derates), then
  for each of the 40 worst pins on the old views the worst hold path from a
  top register through that pin, and the full path of the worst three.
- The partition alone in OpenROAD with the views' constraints (the
  functional constraints without driver, load and derate), the path from
  ``fill_data[32]`` to its port register at an input transition of 5 and of
  110 ps, and the model written at 0 and at 100 ps.
- The views rewritten by the new ``make abstract-lookup_partition`` from
  the same partition database (``PARTITION_RESULTS`` pointed at a copy), and
  ``scripts/partition_port_hold.tcl`` and ``compare_port_hold.py`` run on
  them against the clean run's flat logs.

Cause
-----

``write_timing_model`` writes each input's setup and hold check as one number.
It takes it at the input transition that the constraints give (none, since
the views are written without ``set_driving_cell``: an ideal edge), and it
leaves the derates out: a model written with the partition's derates
loaded was identical to one without. The worst pin, ``u_partition_2/
fill_data[32]``, shows three effects:

.. list-table::
   :header-rows: 1

   * - effect
     - on the views
     - in flat timing
     - views against flat, for hold
   * - input edge at the pin
     - ideal: the first buffer inside (``hold7887``, BUFx2) takes 24.4 ps
     - 108.8 ps from the top's inverter: 50.0 ps (52.8 without derate)
     - 28 ps pessimistic
   * - derate of the partition's clock tree (late) and input path (early)
     - none on a check; the top derates only delay arcs
     - 1.05 on 271 ps of tree inside, 0.95 on 119 ps of input path
     - 19.5 ps optimistic
   * - clock edge at the partition's ``clk`` pin
     - ideal
     - 28.8 ps, and the pin's wire inside driven by the top's buffer
     - about 6 ps optimistic

They cancelled in part: 10.6 ps pessimistic at this pin, but from 10.7 ps
optimistic to 22.2 ps pessimistic over the 40 worst pins at SS, so the
agreement of the worst figures was luck as much as model. The top's inputs
into the partitions arrive with transitions of 46 to 660 ps at SS (10th
percentile to maximum; median 151 ps), so no single transition fits them.

Fix
---

``flow/lookup_partition/abstract.tcl`` (commit 5ddb464):

- sets the ``clk`` pin's input transition to what the top's tree gives there
  (29, 21 and 17 ps at SS, TT and FF; the clean run's top gave 28.6 to 30.6,
  20.8 to 22.9 and 16.8 to 19.0 ps at the four partitions);
- writes the model with ``write_timing_model`` at a data transition of 5 ps;
- measures each input's checks in sta the way the model does (input delay 0
  at the port, no clock uncertainty; hold = -(hold slack), setup = period -
  (setup slack)), first without derates at 5 ps, then with the partition's
  derates at 5, 20, 40, 80, 160, 320 and 640 ps;
- ``scripts/merge_view_slews.py`` checks that the underated measurement
  equals the model's own checks (0.000 ps at every check and corner here),
  and replaces each scalar check with a table over the constrained pin's
  transition from the derated measurement. Clock-to-output arcs stay as
  written, since the top derates delay arcs itself.

The three corners now run side by side; the stage took 6 min 20 s. The merge
was seen to fail on two damaged inputs: one underated check changed by 12 ps
(``merge: FAIL the measured checks differ from the model's by up to 12.218
ps``) and one pin's rising checks removed from the derated measurement
(``merge: FAIL measured and modelled checks differ``).

Figures
-------

Flat minus views, hold in ps, on the clean run of af31f8c's top (positive:
the views read less slack than flat timing):

.. list-table::
   :header-rows: 1

   * - 
     - old views, SS
     - new views, SS
     - old views, FF
     - new views, FF
   * - worst input pin, views
     - 61.6
     - 67.2
     - 2.9
     - 5.4
   * - worst input pin, flat
     - 72.2
     - 72.2
     - 7.5
     - 7.5
   * - ``compare_port_hold.py`` (tolerance 6)
     - 10.6, FAIL
     - 5.0, pass
     - 4.6
     - 2.1, pass
   * - 40 worst pins, flat minus views
     - -10.7 to +22.2 (mean 9.4)
     - +3.6 to +5.2 (mean 4.8)
     - -6.2 to +10.9 (mean 6.5)
     - +1.3 to +2.2 (mean 2.1)
   * - worst output pin, views against flat
     - 91.6 against 62.4
     - 97.6 against 62.4
     - 59.5 against 43.5
     - 61.3 against 43.5

The views are now pessimistic on every one of the 40 pins, by 3.6 to 5.2 ps
at SS. The rest is the ``clk`` pin: on the views the top's buffer drives the
pin's whole load (16.8 fF) lumped, 5.3 ps slower than flat timing, where the
wire inside then adds 18 ps instead of 13.

What is still open
------------------

- Hold out of the partitions: the views read 35.2 ps more slack than flat
  timing at SS (29.2 before, since the clock transition now lengthens the
  clock-to-output arcs by about 6 ps) and 17.8 ps at FF (16.0 before). Read
  on ``cfg_rdata[2]`` at SS in the partition alone: the model's
  clock-to-output table rises 2.6 ps per fF of load (395.8 to 440.0 ps
  rising from 5.76 to 23.04 fF at an ideal clock edge), as if the load sat
  at the output buffer, while the layout's longest path to the pin, with the
  load set on the port at the end of the pin's wire, rises 0.8 ps per fF
  (417.0 to 430.3 ps). At the 12 to 27 fF that the top hangs on these pins
  the table reads up to about 10 ps above the longest path and 24 ps above
  the shortest (421.8 ps rising, 408.8 falling at 23.04 fF with the clock at
  29 ps), and one Liberty file serves both the top's setup and its hold.
  Flat timing reads 43.5 ps of hold there at FF. The check does not judge
  the output side; this stays a listed weakness.
- The figures above are from the clean run of af31f8c's top, which was built
  on the old views. A top built on the new views is recorded in
  runs/README.rst once it has run.

The top's hand-off models
-------------------------

The top's Liberty models for chip integration (``make handoff-firefinch_dfa``,
``flow/firefinch_dfa/handoff.tcl``) had the same two faults, larger at the top
since its clock trees run 500 ps and more from the ports. They are now
written the same way (commit 1e61b50), with the measurement in
``flow/common/view_checks.tcl``, shared with the partition:

- each clock port at the transition that the functional constraints' driver
  (BUFx4_ASAP7_75t_R) gives it on the clean run's layout, read at the rising
  edge: ``clk`` 73.8, 48.5 and 35.1 ps and ``ctrl_clk`` 14.4, 9.7 and 7.1 ps
  at SS, TT and FF (taken as 74, 49, 35 and 14, 10, 7);
- the model written at 5 ps on every data port, then in a second session (the
  functional constraints set input delays against a reference pin, which sta
  can neither replace nor unset, so that session reads the constraints
  without them) the checks measured for each clock that captures from the
  port, without derates at 5 ps and with them at 5, 40, 160 and 640 ps;
- the measurement equals the written model's 1,644 checks at every corner
  (0.000 ps); ``rst_n`` and ``ctrl_rst_n``, whose setup comes from a
  ``set_max_delay`` whose path ends carry no clock, keep the setup bound as
  written, and the merge names them.

On the clean run of af31f8c's top (``make handoff-firefinch_dfa`` pointed at
that run's results and the new partition views, 22 min 43 s for three corners
side by side), the new SS model against the old, over the 1,644 checks:

.. list-table::
   :header-rows: 1

   * - 
     - at a 5 ps edge
     - at a 40 ps edge
   * - hold, new minus old
     - -18.7 to +67.7 ps (mean +59.4)
     - -30.6 to +56.0 ps (mean +47.6)
   * - setup, new minus old
     - +25.6 to +139.2 ps (mean +38.5)
     - +38.3 to +152.3 ps (mean +51.4)

So the old models read hold at the top's inputs up to 68 ps better and setup
up to 139 ps better than flat timing with the block's derates. At SS
``s_axis_tdata[254]`` needs 547.0 ps of hold after the clock port's edge at a
5 ps edge and 510.9 ps at 160 ps (481.8 before), ``s_axil_awvalid`` 658.0
ps against ``ctrl_clk`` (608.1 before).

``make check-views-firefinch_dfa`` on this hand-off and that run's layouts
passed every check (timing: 624 comparisons at the top, 690 in the partition,
each model timed with its clock transitions and derates at every table
point). ``make check-views-faults-firefinch_dfa`` then damaged a copy of each
view, the partition's ``fill_data[32]`` setup among them, and each check
failed on its copy. The constraint damage had to change: it raised a
``set_load`` that the model's constraints have not carried since the load was
dropped from them, and now raises the hold uncertainty.
