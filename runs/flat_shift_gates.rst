Flat timing in the shift mode: clock gates held open by the test enable
=======================================================================

Flat timing of the second clean run's top (commit 857fda5) read hold in the
shift mode at FF as +6.4 ps, where sign-off read -19.1 ps on the four match
FIFO pins in the same mode (runs/second_clean_signoff.rst). Read on that
layout with ``scripts/flat_timing.tcl`` as it then stood, in the shift mode at
FF: no path starts at ``u_match_merge.stage_data[0]``'s clock pin or passes
its output, even unconstrained, though the pin carries the clock ``clk``, and
``report_disabled_edges`` lists the ``CLK`` to ``GCLK`` arc of every one of the
864 clock gates as disabled by the constant ``SE=1``. The gates' ``SE`` pins
follow ``test_mode``, which the shift mode holds at 1. So flat timing in the
shift mode timed no register behind a clock gate.

The same with one gate and two registers, read with sta 3.1.0 and the
ASAP7 LVT FF libraries (``read_liberty`` of the SEQ and INVBUF files)::

    module t (input clk, input en, input te, input d, output q);
      wire g, m;
      ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(en), .SE(te), .GCLK(g));
      DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(d), .QN(m));
      DFFHQNx1_ASAP7_75t_L r2 (.CLK(g), .D(m), .QN(q));
    endmodule

    create_clock -name clk -period 1000 [get_ports clk]
    set_case_analysis 1 [get_ports te]       ;# or none, or 0
    report_checks -path_delay min -to [get_pins r2/D] -format end

With ``te`` free or held at 0, ``r2/D`` is timed (+16.40 ps); held at 1, or
with ``en`` held at 1 as well, sta finds no path and lists ``u_icg CLK GCLK
constant SE=1``. The gate's ``GCLK`` is the state function ``CLK & IQ`` of
its latch, and its rising arc carries no condition. Disconnecting the
``SE`` pin after timing has been asked for does not bring the path back;
disconnecting it before the constraints are read does.

The fix, in ``scripts/flat_timing.tcl``: in the shift mode, the ``SE`` pins
that ``test_mode`` holds at 1 are found with a case analysis of their own,
which is then removed, and disconnected before the parasitics and
constraints are read. They read unknown, and the gates pass the clock as
they do while ``SE`` is 1. The gates' enable checks, which apply only while
``SE`` is 0, are then timed in the shift mode too, a pessimism. After the
constraints, the script fails if any clock gate still has its ``SE`` or
``ENA`` pin held at 1.

Runs on the second clean run's layout (commit 857fda5):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - shift mode, FF, the script before the fix
     - hold +6.4 ps, pass
   * - shift mode, FF, the script after the fix
     - 864 of 864 gates disconnected; hold -19.1 ps, FAIL, on
       ``u_match_merge.stage_data[0]`` to the FIFO's ``wd_in[0]``, as sign-off
       reads it; through the partitions' input pins +10.4 ps (+17.0 before)
   * - shift mode, SS, after the fix
     - hold +25.4 ps, setup +955.1 ps, pass
   * - functional mode, FF, after the fix, with the functional constraints
       edited to hold ``test_mode`` at 1 (a bad input)
     - fails: ``864 clock gate pins held at 1, behind which sta times
       nothing``
