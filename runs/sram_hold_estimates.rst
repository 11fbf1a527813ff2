SRAM input hold: global-route estimates against the extracted top
=================================================================

Read on the second clean run's top (commit 857fda5, runs/second_clean_signoff.rst):
its global-route database ``5_1_grt.odb`` with ``estimate_parasitics
-global_routing``, and its final database ``6_final.odb`` with its SPEF at each
corner. For every input pin of the seven top-level SRAMs, the worst hold and
setup slack at FF and SS (``find_timing_paths -path_delay min|max -corner ...
-to <pin>``). Script, run once on each database after loading it::

    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] \
                -filter "direction == input"]
    foreach c {fast slow} {
      foreach p $pins {
        foreach kind {min max} name {HOLD SETUP} {
          foreach path [find_timing_paths -path_delay $kind -corner $c -to $p \
                          -group_path_count 1 -endpoint_path_count 1] {
            puts [format "%s %s %s %.1f" $name $c [get_full_name $p] \
                    [expr {[$path slack]*1e12}]]
          }
        }
      }
    }

908 input pins, 894 of them with a timed path. Hold at FF, extracted
minus global route, per SRAM (negative: the extracted layout reads less hold
than global route did)::

    SRAM                          pins  error worst  error mean  GRT min  extracted min  setup SS min (GRT)
    u_flow_table g_macro[0]         74      -44.7        -6.4     17.6        11.7            109.3
    u_flow_table g_macro[1]         74      -46.0        -7.2     15.2        10.0            107.3
    u_flow_table g_macro[2]         74      -31.9       +11.4     15.5        24.8             77.1
    u_flow_table g_macro[3]         74      -57.9       -15.5     23.7         8.2             69.5
    u_match_merge.u_fifo            66      -44.4       -19.0     19.8       -19.1            346.6
    u_packet_buffer g_macro[0]     266       +9.6       +20.0     15.1        26.2             98.3
    u_packet_buffer g_macro[1]     266       +6.6       +16.0     15.1        26.4             54.7

At SS the match FIFO's error is -22.7 ps on average and -60.5 ps at worst
(``we_in``); its hold there stays at +72.3 ps or more.

The FIFO's worst pin, ``wd_in[0]``, path by path at FF (global route /
extracted): launching register's clock 461.7 / 417.4 ps, data path 103.6 /
84.7 ps, FIFO clock pin 513.5 / 486.6 ps, reconvergence pessimism 26.0 / 23.4
ps, slack +19.8 / -19.1 ps. The estimate puts the wires of this region about
50% over their extracted load (the register's output net 12.0 against 7.8 fF,
the clock port's net 23.3 against 15.1 fF), and the launching side, 22 cells
through the clock gate of ``u_match_merge.stage_clk``, gains more from that
than the FIFO's clock path, which is shorter in cells and longer in wire
(the feed repeater and the SRAM clock buffer 116 um apart).

What this set in global route (``flow/firefinch_dfa/post_global_route.tcl``,
commit af31f8c):

- the FIFO's inputs keep 55 ps of hold at this stage: the worst error seen,
  44.4 ps, and about 10 ps more. Their setup at SS was at least 645 ps on
  the pins under 50 ps of hold, so the pad buffers cost nothing there;
- the flow table's inputs keep 30 ps, with at most two pad buffers on a pin:
  their pins under 30 ps of hold at FF had at least 86.6 ps of setup at SS,
  which two buffers leave positive, while a margin as large as their worst
  error (57.9 ps) would not;
- the packet buffer's inputs keep the stage's general margin, since the
  extracted layout reads them better than the estimate.

Trial at global route
---------------------

The second clean run's clock tree database (``4_cts.odb`` and everything before
it) was copied to a work area of its own and taken through global route again
with the flow of commit af31f8c (``make -f flow/firefinch_dfa/top.mk
TOP_WORK=<area> TOP_CORES=8 grt-firefinch_dfa``). Up to the new padding the log
is line for line the same as the clean run's (the same pads: 328, 580 and so
on). The FIFO padding added 144 buffers on 45 pins (one to five a pin), the
flow table padding 207 buffers on 145 pins. The limit of two is per round and
the padding takes up to three rounds; here 62 pins took two buffers and none
more. The same script as above, on the trial's ``5_1_grt.odb``::

    corner  check  SRAM                         clean run   trial
    FF      hold   u_match_merge.u_fifo             19.8     54.2
    FF      hold   u_flow_table g_macro[0..3]       15.2     26.1
    FF      hold   u_packet_buffer g_macro[0,1]     15.1     15.1
    SS      setup  u_match_merge.u_fifo            346.6    346.4
    SS      setup  u_flow_table g_macro[0..3]       69.5     40.7
    SS      setup  u_packet_buffer g_macro[0,1]     54.7     54.7

The stage's own report (``5_grt_slack.rpt``) is the same as the clean run's:
setup +14.5 ps at SS and +274.4 ps at FF, hold +30.1 ps at SS and +15.0 ps at FF,
all set elsewhere. The trial was not routed in detail; the clean run of commit
af31f8c routes it.

Not done: the clock tree step still balances each SRAM to the mean of all
registers, not to the registers that write it; that change was not tried.
