First whole sign-off runs
=========================

Both levels were run whole with ``signoff run`` (signoff 1.6d), the
partition on channel run 6 (runs/channel_route.rst) and the top on its
route of runs/cluster_route.rst, with the partition's views written from
channel run 6 (scripts/channel_views.tcl, one corner a session, parasitics
from the flow's final extraction). The figures below are the tool's lines;
the full reports stay in the build folder.

Partition (signoff/channel.toml)
--------------------------------

The first run (25 min) failed ``structure``: the twelve reserved bits of the
command word, cmd_data[11:0], are constant in the final netlist, as the
interface specifies (doc/interface.rst, Command word). They are now listed
under [[allow]] with that reason. Every other failure of that run was a
pending row under which nothing failed any more, and those rows were
removed. The second run (25 min, with ``--record``, which wrote
runs/signoff.csv) ended::

    SIGNOFF OPEN channel (not signed off): 22 passed; open: routing, ir,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, power, drc, lvs, corners,
parasitics, sdc, constrained, exceptions. The kit has no antenna rules.

The failing classes, each in signoff/pending:

=============  =============================================================
Check          Tool's line (abridged)
=============  =============================================================
routing        rules/Metal_Spacing/M3: 1, VDD and _10240_ at 15.905 116.910
               um (the one marker that the bounded route left)
ir             drop/VDD 0.930% (at most 0.4), 6.51 mV at
               clkbuf_leaf_20_clk_regs (33.75, 135.27); drop/VSS 0.955%
slack          setup/func/SS -39.2 ps, u_picker.grant[18] to
               u_queue.g_entry[12].eligible_q; 50 of 12,472 endpoints,
               -531 ps in all. Hold meets at SS, TT and FF in both modes.
clocks         port_skew/func/SS: scan_lockup_0/CLK at 300.6 ps, mean
               231.3 ps (69.3 ps, at most 58.8); slew/func/TT: 384 ps at
               u_score.g_macro[0].u_pipeline.s2_absorb/CLK, 43 of 5,605
               clock pins over 60 ps
electrical     slew/func/SS: 26 pins over 320 ps, worst _79000_/A 562 ps;
               port_buffers: the eight scan_out ports meet the lockup
               latches with no buffer between
=============  =============================================================

Diagnosis, from the reports and the own checks:

- The clock slews and the late macro clock pins come from the way the
  score macros' sixteen clock pins join the tree: they are taken off before
  the tree is built and hung on the nearest ungated leaf afterwards
  (flow/channel/cts_post.tcl), which loads those leaves with a long wire and
  a large pin. The own clock check reads the latest sink, a macro's rclk,
  at 382.6 ps at SS (limit 350), and a skew of 243.5 ps against the clock
  gates' own pins at 139 ps. The next partition run should give the macro
  pins leaf buffers of their own.
- The IR hot spots sit at strong clock leaf buffers between the M5 straps
  (1.19% on VDD at 1.25 times peak in the own check): the partition grid
  needs denser M5 straps or a second lower strap layer.
- scan_out needs an output buffer after stitching, as the flow gives the
  other ports.
- The setup miss is in the picker-to-queue path that read +6.1 ps after
  global route on the placement estimate.

Top (signoff/cluster.toml)
--------------------------
