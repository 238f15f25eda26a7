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

The first top run was stopped at the drc check, since by then it had shown
that the top's GDS held an empty actsched_channel cell (lvs: "actsched_channel
is not drawn as in its library"), that the committed feed points belonged to
an earlier die (ir: "power.sources: ['M9', 89.08, 374.22] lies on no wire of
VDD"), and that the top lacked its scan insertion, reset crossing and
reserved-bit entries. The flow now merges the partition's GDS into the top's
(ADDITIONAL_GDS), the feed points were written again by ``make
cluster-bumps``, and signoff/cluster.toml gained those entries. A second run
was killed by the kernel's out-of-memory killer (its main process held 9.5 GB
beside a leftover test router process of 8.4 GB, since ended). The third
run, with the pending list as it stood before the run, gave:

Passed: lock, size, placement, design, grid, bench, exceptions, sdc,
coverage, routing, goals, ir (at the 500 feed points), and the items of structure,
equiv, rtl, crossings, gatesim, power, parasitics and corners, whose failures
were pending rows under which nothing failed any more (removed since).

=============  =============================================================
Check          Tool's line (abridged)
=============  =============================================================
macros         lef/actsched_channel: 12 differences from the LEF that the
               layout was made with (obstructions on the threshold-implant
               and other layers): the top was built on the tree-stage
               abstract
constrained    endpoints/func and shift: 96 endpoints are unconstrained,
               cmd0_data[0] ... (the reserved bits 11:0 of every partition's
               command word, which the partition's timing view gives no arc)
slack          hold/func/FF -12.8 ps, u_channel3/notice_tag[4] to
               gen_spine[3]...u_notice_pipeline.gen_stage[0].data_q[4]; 34 of
               9,453 endpoints; hold/func/TT -5.3 ps on 5. Setup meets.
clocks         slew/func/TT 69.7 ps (at most 60) at
               u_steering.steer_valid[6]/CLK, 3 of 4,397 pins
electrical     slew/func/FF 320.7 ps (at most 320) at 3 scan-enable pins;
               port_buffers: the 16 scan_out ports meet scan flops with no
               buffer between
lvs            shorts: VDD to the inside of u_channel0 to the inside of
               u_channel1 to the inside of u_channel2 (not yet located)
drc            rule/M5.AUX.3 ('M5 may not bend'): 2 markers, at (21.27,
               114.38) and (258.87, 330.98) in actsched_cluster, on 380 of the
               die's 1,900 windows (the deck took 88 minutes)
mutants        22 of 30 caught (73.3%, at least 85)
levels         the partition's run says OPEN
=============  =============================================================

The run ended SIGNOFF FAIL: besides the rows above, its failures were pending
rows under which nothing failed any more (removed since, goals among them).

Diagnosis: the top's hold misses and the flat ones (runs/checks.rst) have
one cause. The top's register tree was delayed by the mean insertion of the
partition's tree stage (240 ps), while the routed partition clocks its port
flops earlier (392 ps at the top's capture against 540 ps in the flat SS
run), and the top's hold repair saw the tree-stage views. Rebuilding the top
on the routed partition's views, with the offset taken from them, answers
both this and the macros check. The unconstrained reserved bits need the
constant driven at the top, or a partition view that carries them.
